set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

read_db $build/9_3_eco.odb
set rc_factors 1
source flow/rc.tcl
read_clocked_constraints
global_connect

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/10_final.odb
write_def $build/10_final.def
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $build/10_final.v

# PARASITICS
# One extraction with the kit's rules serves both corners, each timed with its capacitance factor, as
# sign-off times them.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_final.spef
read_corner_spef $build/10_final.spef

report_corners $build/reports/final_timing.txt "routed, extracted parasitics"
report_design_area
