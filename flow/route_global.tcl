set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

read_db $build/8_cts.odb
read_clocked_constraints
set rc_factors 1
source flow/rc.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRACKS
# The floorplan laid Metal1 to Metal5 on the cells' grid, 0.48 um across and 0.42 um up.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set x [$grid getGridPatternX 0]
  set y [$grid getGridPatternY 0]
  if {[lindex $x 2] != round(0.48 * $dbu) || [lindex $y 2] != round(0.42 * $dbu)} {
    error "$name tracks are not on the 0.48 by 0.42 um grid: $x, $y"
  }
}

# SRAM ANTENNA DIODES
# The kit's deck finds gates inside the macro that a long net can charge, so each net into an SRAM gets
# a diode beside its pin, and each gate that an SRAM output drives gets one beside it. A net driven by a
# tie cell has the cell's diffusion beside the pin already.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]
set diodes {}

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "sram_antenna_[llength $diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend diodes $inst
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  set protected {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $protected} continue
    lappend protected $net
    if {[$iterm isInputSignal] && ![tied $net]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - $diode_height}]
      } else {
        set y [$outline yMax]
      }
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set pin [$load getBBox]
        add_diode $net [expr {[$pin xMin] - $diode_width}] [lindex [[$load getInst] getLocation] 1]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose

# Where the rows beside the pins are full, the legalizer takes a diode tens of microns away, where it
# protects little and costs a long branch. Those are taken out again, and their nets are left to the
# antenna repair, which sees the SRAM pins' gate areas in the LEF.
set kept 0
set removed 0
foreach inst $diodes {
  set box [$inst getBBox]
  set nearest 1e9
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[string match sram_antenna_* [[$iterm getInst] getName]]} continue
    set pin [$iterm getBBox]
    set distance [expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0 \
      + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0}]
    set nearest [expr {min($nearest, $distance / $dbu)}]
  }
  if {$nearest > 20.0} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr kept
  }
}
set out [open $build/reports/groute_diodes.txt w]
puts $out "sram_diodes $kept"
puts $out "removed_farther_than_20um $removed"
close $out
check_placement -verbose

# MACRO OBSTRUCTIONS
# The SRAM's abstract leaves Metal4 open between its own stripes and Metal2 open in places, and R2's
# router crossed the last calendar there, shorting 296 times to its supply pins. Both layers are closed
# over every macro, but for a 1 um strip along each edge, where the Metal2 pins are reached.
set edge [expr {round(1.0 * $dbu)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  odb::dbObstruction_create $block [$tech findLayer Metal4] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block [$tech findLayer Metal2] [$box xMin] [expr {[$box yMin] + $edge}] \
    [$box xMax] [expr {[$box yMax] - $edge}]
}

# GLOBAL ROUTE
# Signals and clocks use Metal2 to Metal5, and Metal1 serves pin access only. Metal2 is kept sparse,
# since crowding it slows the detailed router most. At 0.65 on Metal2 and 0.5 on Metal3 the calendar
# channels' mouths overflowed by 3,599 after 30 iterations (P11); 0.5 and 0.3 left 741 (R2). Metal3 and
# Metal5 are the only horizontal layers in the long channels, where Metal3 ran at 62% against 19% on Metal5,
# so Metal3 gives up less.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

set iterations [expr {[info exists ::env(GROUTE_ITERATIONS)] ? $::env(GROUTE_ITERATIONS) : 30}]
tee -variable routing [list global_route -verbose -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $build/reports/groute_congestion.rpt -congestion_report_iter_step 10]

# A route that overflows is written for inspection and stops the flow.
set lines [split $routing "\n"]
set first [lsearch -regexp $lines {Final congestion report}]
set last [lsearch -start [expr {max($first, 0)}] -regexp $lines {^Total\s}]
if {$first < 0 || $last < 0 || ![regexp {(\d+)\s*$} [lindex $lines $last] -> overflow]} {
  error "global_route printed no congestion report"
}
set out [open $build/reports/groute.txt w]
puts $out [join [lrange $lines $first $last] "\n"]
puts $out "overflow $overflow"
close $out

# CONGESTION MAP
# Usage and capacity of every routing cell, summed over the layers of each direction.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set out [open $build/reports/groute_congestion_map.csv w]
puts $out "x_um,y_um,vertical_usage,vertical_capacity,horizontal_usage,horizontal_capacity"
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set usage(VERTICAL) 0
    set capacity(VERTICAL) 0
    set usage(HORIZONTAL) 0
    set capacity(HORIZONTAL) 0
    foreach name {Metal2 Metal3 Metal4 Metal5} {
      set layer [$tech findLayer $name]
      set direction [$layer getDirection]
      set usage($direction) [expr {$usage($direction) + [$grid getUsage $layer $i $j]}]
      set capacity($direction) [expr {$capacity($direction) + [$grid getCapacity $layer $i $j]}]
    }
    puts $out [format "%.1f,%.1f,%g,%g,%g,%g" [expr {double([lindex $xs $i]) / $dbu}] \
      [expr {double([lindex $ys $j]) / $dbu}] $usage(VERTICAL) $capacity(VERTICAL) $usage(HORIZONTAL) $capacity(HORIZONTAL)]
  }
}
close $out

# The router drops a net's rule to relieve congestion when it must, which the trunks can't allow.
# A route that overflows stops here, unless ROUTE_WITH_OVERFLOW is set for a run that must reach a
# layout however dirty, whose overflow then stands in the report and in the sign-off's routing checks.
set dropped [regexp -all -line {GRT-0273} $routing]
if {$overflow > 0 || $dropped > 0} {
  write_db $build/9_1_groute_overflow.odb
  set message "global route overflows by $overflow and dropped the rule of $dropped nets"
  if {![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
    error $message
  }
  puts "WARNING: $message; going on because ROUTE_WITH_OVERFLOW is set"
  set out [open $build/reports/groute.txt a]
  puts $out "continued with overflow"
  close $out
}

# REPAIR ON THE GLOBAL ROUTE
# Placement estimates miss the detours of the global route: on R4 the worst path's last gate, an o21ai_1,
# was estimated at 56 fF after the tree and routed at 110 fF (1.66 ns of slew at sign-off), and setup fell
# from -0.11 ns after the tree to -1.55 ns at sign-off. So the design rules and timing are repaired once more
# on the global route's parasitics, with the sign-off's capacitance factors (flow/rc.tcl). Transitions are held to
# the same 1.0 ns as in placement, and limits get 10% (slew) and 15% (capacitance) to spare for the
# detailed route. Setup is repaired with 50 ps to spare, since extraction read the worst path 0.3 ns worse
# than the global route did (R4); hold with the 50 ps of the tree stage. On R2's route, with a tree 2.7 ns
# wide, the hold repair here had not ended after 15 minutes; GROUTE_REPAIR=0 leaves the stage out for a
# trial.
set groute_repair [expr {[info exists ::env(GROUTE_REPAIR)] ? $::env(GROUTE_REPAIR) : 1}]
if {$groute_repair} {
  set repair_start [clock seconds]
  estimate_parasitics -global_routing
  set out [open $build/reports/groute_repair.txt w]
  puts $out [join [corner_slacks before_repair] "\n"]
  file delete $build/reports/groute_congestion_repair.rpt
  set_max_transition 1.0 [current_design]
  tee -variable design_repair {repair_design -slew_margin 10 -cap_margin 15 -verbose}
  foreach line [regexp -all -inline -line {^\[INFO RSZ-00(?:3[4-9]|4\d)\].*$} $design_repair] {
    puts $out "repair_design $line"
  }
  # The setup repair is held to 300 iterations: the tree stage's, on the same port paths, ended after 174
  # in R4, and with the sign-off's factors its repair went on past 1,000 without gain (trial T1).
  repair_timing -setup -setup_margin 0.05 -repair_tns 10 -max_iterations 300 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  puts $out [join [corner_slacks after_repair] "\n"]
  global_route -start_incremental
  source flow/column.tcl
  column_regions
  puts "cells moved out of the calendar column after repair: [clear_column_crossings 16]"
  detailed_placement
  set end_options [list -congestion_report_file $build/reports/groute_congestion_repair.rpt]
  if {[info exists ::env(ROUTE_WITH_OVERFLOW)]} {
    lappend end_options -allow_congestion
  }
  tee -variable rerouting [list global_route -end_incremental {*}$end_options]
  # The incremental route writes its congested cells to the report file, one "violation type" each.
  set repair_overflow 0
  if {[file exists $build/reports/groute_congestion_repair.rpt]} {
    set stream [open $build/reports/groute_congestion_repair.rpt]
    set repair_overflow [regexp -all -line {^violation type:} [read $stream]]
    close $stream
  }
  puts $out "congested_cells_after_repair $repair_overflow"
  puts $out "time_s [expr {[clock seconds] - $repair_start}]"
  close $out
  if {$repair_overflow > 0} {
    set message "the global route overflows by $repair_overflow after the repair"
    if {![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
      error $message
    }
    puts "WARNING: $message; going on because ROUTE_WITH_OVERFLOW is set"
  }
} else {
  puts "no repair on the global route (GROUTE_REPAIR=0)"
}

# ANTENNAS
# Antennas are repaired on the detailed route's real wires, in its rounds and the ECO's (R3: none left
# after three rounds). Here the incremental reroute after the diodes did not end in 13 minutes (R3).
# GROUTE_ANTENNA=1 turns the repair on for a trial.
if {[info exists ::env(GROUTE_ANTENNA)] && $::env(GROUTE_ANTENNA)} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
} else {
  puts "no antenna repair on the global route; the detailed route's rounds repair them"
}
check_placement -verbose
check_antennas -report_file $build/reports/groute_antennas.txt

estimate_parasitics -global_routing
report_corners $build/reports/groute_timing.txt "global route parasitics"
write_db $build/9_1_groute.odb
