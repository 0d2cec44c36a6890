set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

read_db $build/9_1_groute.odb
read_clocked_constraints
set rc_factors 1
source flow/rc.tcl
set block [ord::get_db_block]

# DANGLING BUFFERS
# Trial buffering in timing-driven global placement leaves about 300 buffers whose output drives
# nothing, on the nets held from it. They serve no function and are taken out before routing. The
# tree's dummy loads (clkload) balance the clock and stay.
set dangling 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr dangling
}
puts "dangling buffers removed: $dangling"

# FILL
# Plain fill goes in before detailed routing, so that the router sees the finished rows and nothing is
# added to the routed block afterwards. Decap cells are left out because they break M1.b in the kit's deck.
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $build/reports/route_drc.rpt -verbose 1]
# R3's route was clean after 5 passes. A route still dirty after 16 does not converge, and the passes
# after that only cost time, so it stops there and its violations stand in the report.
lappend route_options -droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 16}]
detailed_route {*}$route_options

# ANTENNA REPAIR
# Each round takes the fill out, puts diodes on the nets that still break the rule, fills again and
# routes the changed nets.
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [check_antennas] > 0} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $fill
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
}

# RESULTS
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
set out [open $build/reports/route.txt w]
puts $out "antenna_rounds $round"
puts $out "router_violations $violations"
puts $out "antenna_nets $antennas"
close $out
report_wire_length -summary -detailed_route

# A route with violations stops here, unless ROUTE_WITH_OVERFLOW is set for a run that must reach a
# layout however dirty; its violations then stand in the report and in the sign-off's checks.
if {$violations > 0 || $antennas > 0} {
  write_db $build/9_route_failed.odb
  set message "detailed route left $violations violations and $antennas antenna nets"
  if {![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
    error $message
  }
  puts "WARNING: $message; going on because ROUTE_WITH_OVERFLOW is set"
}
write_db $build/9_route.odb
