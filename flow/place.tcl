source flow/kit.tcl

read_db $build/7_2_stitch.odb
read_constraints func

# Scan enable is left free while the flow repairs, so that its tree is buffered and its paths are
# repaired for shift and capture alike. Every sign-off mode holds it by case analysis. Timing-driven
# placement keeps the case, because its resizer stops on the enable's net (RSZ-2008).
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GROUPS
# The channel and vector groups have served global placement and are dropped here. Repair buffers join
# no group, and those that repair puts inside a group's region cannot be legalized there (DPL-0036 on 508
# cells in the first run with channel groups).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CALENDAR COLUMN
source flow/column.tcl
column_regions
puts "cells moved out of the calendar column: [clear_column_crossings 16]"
puts "calendar pin drivers moved to their pins: [place_macro_pin_drivers]"
puts "tie cells moved beside their loads: [place_ties_at_loads]"
lassign [split_column_nets sg13g2_buf_4] split_nets split_buffers
puts "nets split at the calendar channels' mouths: $split_nets, with $split_buffers buffers"

# RESET TREES
source flow/fanout_tree.tcl
foreach net [reset_nets 8] {
  puts "reset tree [$net getName]: [build_fanout_tree $net 8 {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}] buffers"
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The kit allows 2.5 ns transitions, so the flow repairs to a tighter 1.0 ns, which keeps weak gates
# off long wires. Cells that repair leaves across the column's regions go to its west edge.
set_max_transition 1.0 [current_design]
repair_design
puts "cells moved out of the calendar column after repair: [clear_column_crossings 16]"
repair_design

# DETAILED PLACEMENT AND TIMING REPAIR
# Timing is repaired on the legal placement, since legalization moves some cells tens of microns.
detailed_placement
repair_timing -setup -setup_margin 0.0

# REBUFFER CHAINS
# repair_timing strings dozens of rebuffer cells in series on a side path and then misses on that path
# (one chain of 55 buf_1 after the mode synchronizer added 5.7 ns). Its chains go, and a second round
# repairs by sizing and pin swapping only.
set chain_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend chain_cells [$inst getName]
  }
}
puts "rebuffer cells removed: [llength $chain_cells]"
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}
repair_timing -setup -setup_margin 0.0 -skip_buffering
puts "cells moved out of the calendar column after timing repair: [clear_column_crossings 16]"
puts "tie cells moved beside their loads: [place_ties_at_loads]"
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECKS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/7_place.odb
