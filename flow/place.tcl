source flow/kit.tcl

read_db $build/7_1_global.odb
read_constraints func

# Scan enable is left free while the flow repairs, so that its tree is buffered and its paths are
# repaired for shift and capture alike. Every sign-off mode holds it by case analysis. Timing-driven
# placement keeps the case, because its resizer stops on the enable's net (RSZ-2008).
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The kit allows 2.5 ns transitions, so the flow repairs to a tighter 1.0 ns, which keeps weak gates
# off long wires.
set_max_transition 1.0 [current_design]
repair_design

# DETAILED PLACEMENT AND TIMING REPAIR
# Timing is repaired on the legal placement, since legalization moves some cells tens of microns.
detailed_placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECKS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/7_place.odb
