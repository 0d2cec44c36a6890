source flow/kit.tcl

read_db $build/7_1_global.odb
read_constraints func

# Scan enable is left free here too, as in global placement.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 0.0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECKS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/7_place.odb
