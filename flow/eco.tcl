set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

# EXTRACTION SESSION
# Extraction rewrites the routed wires and drops the router's patches. A detailed route after it stopped
# with DRT-1010 (non-orthogonal wire) on untouched nets, so the routed block is extracted in a second
# session of this script, from the database on disk.
if {[info exists ::env(ECO_EXTRACT_TO)]} {
  read_db $build/9_route.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_TO)
  exit
}

read_db $build/9_route.odb
read_clocked_constraints
set rc_factors 1
source flow/rc.tcl
set block [ord::get_db_block]

set step_start [clock seconds]
set step_times {}
proc lap {step} {
  global step_start step_times
  set seconds [expr {[clock seconds] - $step_start}]
  lappend step_times $step $seconds
  puts "eco step $step: $seconds s"
  set step_start [clock seconds]
}

# Master, location and orientation of every cell, by name.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The sorted pins of every signal net, by name.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# EXTRACTED PARASITICS
# The kit's rules serve both corners, as in the final stage.
exec env ECO_EXTRACT_TO=$build/9_2_eco_before.spef openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
read_corner_spef $build/9_2_eco_before.spef
set slacks [corner_slacks extracted_before]
lap extract_before

# TIMING REPAIR
# The design is routed, so repair_timing keeps the extracted parasitics on the nets that it leaves alone
# and estimates the nets that it changes from the incremental global route.
remove_fillers
# ROUTE GUIDES BEFORE THE ECO
# The incremental global route sent changed nets that cross the full mouth of channel 2 round the calendars
# by the die's east edge (T3 to T6: setup -11 to -14 ns after the reroute). The guides of every net before
# the repair are kept, and each changed net is routed on the guides of the nets it came from as well as
# its new ones (T7, T9).
set guides_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend boxes [list [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set guides_before [$net getName] $boxes
}
set cells_before [cell_states]
set pins_before [net_pins]

# The incremental route keeps the global route stage's adjustments. With R3's (Metal3 0.2, Metal5 0.15)
# it ended congested, and the detailed route of the first antenna round then refused its guides
# (DRT-0352, R4).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental
lap start_incremental

# ELECTRICAL REPAIR
# Nothing repaired slew, capacitance or fanout after the route (R3: 169 slew and 86 capacitance misses at
# sign-off), so the design rules are repaired first, on the extracted parasitics of the nets left alone.
tee -variable design_repair {repair_design -verbose}
set design_repair_lines [regexp -all -inline -line {^\[INFO RSZ-00(?:3[4-9]|4\d)\].*$} $design_repair]
# The sign-off finds no fanout miss on the routed block, since it does not count antenna diodes as fanout,
# but repair_design counts each diode as a load and finds 62. The buffers that it adds for them are sized
# with no wire on their new nets: in trial T7 fanout47362, a buf_1, drove 0.35 pF at 2.2 ns after the
# route, the worst path (-3.265 ns). The ECO's own fanout buffers are taken out again at once (T9).
set fanout_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^fanout\d+$} [$inst getName]] && ![dict exists $cells_before [$inst getName]]} {
    lappend fanout_buffers [$inst getName]
  }
}
if {[llength $fanout_buffers]} {
  remove_buffers {*}$fanout_buffers
}
set fanout_left 0
foreach name $fanout_buffers {
  if {[$block findInst $name] ne "NULL"} {
    incr fanout_left
  }
}
puts "[llength $fanout_buffers] fanout buffers of repair_design taken out, $fanout_left left"
if {$fanout_left} {
  error "remove_buffers left $fanout_left of the ECO's fanout buffers"
}
lap repair_design

# Setup is repaired by sizing and pin swaps alone. Both moves that rebuild a net's tree from its global
# route failed on this routed block: rebuffering stopped with RSZ-0074 on a net whose guides miss one of
# its pins, and buffer removal crashed in the resizer (signal 11 in stitchTrees).
# ECO_SETUP_REPAIR_TNS and ECO_HOLD_MARGIN bound the repair for a trial on a database whose timing is far
# off. The hold repair takes every failing endpoint in one pass, whatever -max_iterations or
# -max_buffer_percent say, so only a lower margin shortens it.
set repair_tns [expr {[info exists ::env(ECO_SETUP_REPAIR_TNS)] ? $::env(ECO_SETUP_REPAIR_TNS) : 100}]
repair_timing -setup -setup_margin 0.0 -repair_tns $repair_tns -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -verbose
lap repair_setup

# Hold is repaired with 50 ps to spare, since the changed nets are timed on estimates and sign-off's
# extraction differs from the kit's rules.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin -verbose
lap repair_hold
lappend slacks {*}[corner_slacks estimated_after_repair]

# LEGALIZATION
# Unchanged cells are locked, so that only new, resized and moved cells are legalized.
set cells_repaired [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source flow/column.tcl
column_regions
puts "cells moved out of the calendar column after the ECO: [clear_column_crossings 16]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lap detailed_placement

# CHANGED NETS
set cells_after [cell_states]
set added 0
set resized 0
set moved 0
set touched [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    set old [dict get $cells_before $name]
    if {$old eq $state} continue
    if {[lindex $old 0] ne [lindex $state 0]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
  dict set touched $name 1
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

set pins_after [net_pins]
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set differs [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$differs} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set differs 1
        break
      }
    }
  }
  if {$differs} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cells added $added, resized $resized, moved $moved, removed $removed; nets to reroute [llength $changed]"

set end_options [list -congestion_report_file $build/reports/eco_congestion.rpt]
if {[info exists ::env(ROUTE_WITH_OVERFLOW)]} {
  lappend end_options -allow_congestion
}
global_route -end_incremental {*}$end_options

# CHANGED NETS ON THEIR OLD GUIDES
# The nets that a changed net came from: itself if it existed before, else the nets found through the
# cells that the ECO added.
proc origin_nets {net} {
  global guides_before cells_before
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  set origins {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $guides_before [$current getName]]} {
      lappend origins [$current getName]
      continue
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells_before [$inst getName]]} continue
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $origins
}
proc net_span {net} {
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend xs $x; lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [$box xMin]; lappend ys [$box yMin]
      }
    }
  }
  if {![llength $xs]} { return 0 }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
proc guide_span {net} {
  set xl {}; set yl {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xl [$box xMin] [$box xMax]; lappend yl [$box yMin] [$box yMax]
  }
  if {![llength $xl]} { return 0 }
  set xl [lsort -integer $xl]; set yl [lsort -integer $yl]
  return [expr {[lindex $xl end] - [lindex $xl 0] + [lindex $yl end] - [lindex $yl 0]}]
}
proc restore_guides {nets} {
  global guides_before
  set restored 0
  set detoured 0
  set orphan 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net $nets {
    if {[guide_span $net] > [net_span $net] + 100 * $dbu} {
      incr detoured
    }
    set origins [origin_nets $net]
    if {![llength $origins]} {
      incr orphan
      puts "no origin net for [$net getName], its incremental guides kept"
      continue
    }
    # The incremental route's own guides stay beside the old ones: with the old guides alone (T7), two nets
    # whose new buffers lay outside them were bridged across a calendar on Metal4 (36 shorts).
    set made [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set made [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]] 1
    }
    foreach origin $origins {
      foreach entry [dict get $guides_before $origin] {
        if {[dict exists $made $entry]} continue
        dict set made $entry 1
        lassign $entry layer via x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
    }
    incr restored
  }
  puts "old guides added on $restored nets; incremental guides detoured on $detoured (span over 100 um beyond the pins); $orphan without origin"
  return [list $restored $detoured $orphan]
}
set restore_stats [restore_guides $changed]

# A changed net without guides would be left unrouted by the detailed router.
set unguided 0
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    puts "no route guides: [$net getName]"
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided changed nets have no route guides after the incremental global route"
}
lap end_incremental

# FILL
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
check_placement -verbose
global_connect

# CLOCK TRUNKS
# In a trial ECO the router took the wire off the pin of clk and pclk, and in R4 off the pins of two more
# trunk nets that start at a buffer (the root buffer's net and the first pclk delay net). It reported no
# violation for the opens, and extraction left those nets without parasitics. Every net on the trunk rule
# is routed whole before each detailed route of the ECO.
proc clear_trunks {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
set port_trunks [clear_trunks]
puts "clock trunk nets routed whole: $port_trunks"

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 (a pin without access point) on a net that the ECO
# did not touch. The wires of those nets are taken out as well and the route is run again.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
lappend route_options -droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 16}]
set access_retries 0
set access_nets 0
proc route_changed_nets {} {
  global block route_options access_retries access_nets
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route {*}$route_options]} message]} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0 || $attempt >= 2} {
      error $message
    }
    incr access_retries
    foreach {line pin} $pins {
      set slash [string last / $pin]
      if {$slash < 0} {
        set net [[$block findBTerm $pin] getNet]
      } else {
        set net [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
        set net [$net getNet]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr access_nets
      }
      puts "DRT-1231 on $pin: wire of [$net getName] taken out"
    }
  }
}
route_changed_nets
lap detailed_route

# ANTENNA REPAIR
set diode [[ord::get_db] findMaster sg13g2_antennanp]
proc diode_count {} {
  global block diode
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode} {
      incr count
    }
  }
  return $count
}
set diodes_before [diode_count]
# The global router's antenna repair routes the diode nets without leave to end congested, and the
# detailed route then refused its guides (DRT-0352, R4), as the ECO's incremental route ends congested.
# Each round puts a diode beside every pin that check_antennas names, on the pin's side of a macro, and
# routes those nets again through the same incremental route as the ECO's own changes.
proc antenna_pins {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pins {}
  set net ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin]} {
      if {$net eq ""} {
        error "$report names pin $pin before any net"
      }
      lappend pins [list $net $pin]
    }
  }
  return [lsort -unique $pins]
}

# Up to five rounds: R4's ECO left 3 antenna nets after three, which the sign-off's antenna check fails. A
# round runs only while check_antennas names a violation.
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 5}]
set round 0
set diode_index 0
while {$round < $rounds && [check_antennas -report_file $build/reports/eco_antennas_$round.txt] > 0} {
  set pins [antenna_pins $build/reports/eco_antennas_$round.txt]
  if {![llength $pins]} {
    error "check_antennas found violations, but no pin was read from eco_antennas_$round.txt"
  }
  incr round
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set placed [$inst getName] $inst
    }
  }
  global_route -start_incremental
  set repaired {}
  foreach entry $pins {
    lassign $entry net_name pin
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "the antenna report names $pin on $net_name, which the design lacks"
    }
    while {[$block findInst "eco_antenna_$diode_index"] ne "NULL"} {
      incr diode_index
    }
    set cell [odb::dbInst_create $block $diode "eco_antenna_$diode_index"]
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [string range $pin $slash+1 end]] getBBox]
      set outline [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}]
      set y [expr {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ? [$outline yMin] - [$diode getHeight] : [$outline yMax]}]
    } else {
      set box [$inst getBBox]
      set x [expr {[$box xMin] - [$diode getWidth]}]
      set y [$box yMin]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend repaired $net
  }
  detailed_placement
  dict for {name inst} $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $repaired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$end_options
  restore_guides [lsort -unique $repaired]
  puts "antenna round $round: [llength $pins] diodes on [llength [lsort -unique $repaired]] nets"
  filler_placement $fill
  check_placement -verbose
  global_connect
  puts "clock trunk nets routed whole: [clear_trunks]"
  route_changed_nets
}
set diodes_added [expr {[diode_count] - $diodes_before}]
lap antenna_repair

# RESULTS
# The database is written before extraction, which drops the router's patches, and takes its final name
# once the reports are out.
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
write_db $build/9_2_eco_unchecked.odb
define_process_corner -ext_model_index 0 nominal
tee -variable extraction [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]

# A net that extraction cannot trace from a terminal has lost the wire at its pin, and its SPEF entry would
# stop read_spef (STA-1670).
set untraced [regexp -all -inline -line {RCX-0114\] Net \d+ (\S+) does not start} $extraction]
if {[llength $untraced] > 0} {
  file rename -force $build/9_2_eco_unchecked.odb $build/9_2_eco_failed.odb
  error "the ECO's route left [expr {[llength $untraced] / 2}] nets without a wire from their terminal:\
    [join [lmap {line net} $untraced {set net}] {, }]"
}
write_spef $build/9_2_eco.spef
read_corner_spef $build/9_2_eco.spef

# Every driver with a load must be annotated, or the route has left an open that the router did not count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  set loads 0
  if {$pin ne "NULL"} {
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && [$other is_load]} {
        incr loads
      }
    }
    $others finish
  }
  if {$pin eq "NULL" || $loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  file rename -force $build/9_2_eco_unchecked.odb $build/9_2_eco_failed.odb
  error "the ECO's route left [llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
}
lappend slacks {*}[corner_slacks extracted_after]
report_corners $build/reports/eco_timing.txt "after the ECO, extracted parasitics"
lap extract_after

set out [open $build/reports/eco.txt w]
puts $out [join $slacks "\n"]
foreach line $design_repair_lines {
  puts $out "repair_design $line"
}
puts $out "setup_repair_tns_percent $repair_tns"
puts $out "hold_margin_ns $hold_margin"
puts $out "cells_added $added"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "cells_removed $removed"
puts $out "nets_rerouted [llength $changed]"
puts $out "guides_restored_detoured_orphan $restore_stats"
puts $out "clock_trunk_nets_rerouted $port_trunks"
puts $out "pin_access_retries $access_retries"
puts $out "pin_access_nets_rerouted $access_nets"
puts $out "antenna_rounds $round"
puts $out "antenna_diodes_added $diodes_added"
puts $out "router_violations $violations"
puts $out "antenna_nets $antennas"
foreach {step seconds} $step_times {
  puts $out "time_s $step $seconds"
}
close $out

# An ECO whose route is dirty stops here, unless ROUTE_WITH_OVERFLOW is set, as in the route stage.
if {$violations > 0 || $antennas > 0} {
  set message "the ECO's detailed route left $violations violations and $antennas antenna nets"
  if {![info exists ::env(ROUTE_WITH_OVERFLOW)]} {
    file rename -force $build/9_2_eco_unchecked.odb $build/9_2_eco_failed.odb
    error $message
  }
  puts "WARNING: $message; going on because ROUTE_WITH_OVERFLOW is set"
}
file rename -force $build/9_2_eco_unchecked.odb $build/9_2_eco.odb
