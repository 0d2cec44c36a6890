set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

# ROUNDS
# The stage runs twice. Round 1 (ECO_ROUND=1) repairs the routed block, 9_route.odb, and writes 9_2_eco.odb.
# Round 2 (ECO_ROUND=2) reads that result, repairs what its extraction still shows by sizing and at clock
# leaves alone (flow/eco_extracted.tcl), and writes 9_3_eco.odb; its reports are named eco_extracted*.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  lassign {9_route 9_2_eco eco} eco_in eco_out eco_reports
} elseif {$eco_round == 2} {
  lassign {9_2_eco 9_3_eco eco_extracted} eco_in eco_out eco_reports
} else {
  error "ECO_ROUND is 1 or 2, not $eco_round"
}

# EXTRACTION SESSION
# Extraction rewrites the routed wires and drops the router's patches. A detailed route after it stopped
# with DRT-1010 (non-orthogonal wire) on untouched nets, so the routed block is extracted in a second
# session of this script, from the database on disk.
if {[info exists ::env(ECO_EXTRACT_TO)]} {
  read_db $build/$eco_in.odb
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_TO)
  exit
}

read_db $build/$eco_in.odb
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
exec env ECO_EXTRACT_TO=$build/${eco_out}_before.spef openroad -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
read_corner_spef $build/${eco_out}_before.spef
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

# REPAIR
# Round 1 repairs the routed block (flow/eco_repair.tcl); round 2 repairs round 1's result on its own
# extraction (flow/eco_extracted.tcl).
source [expr {$eco_round == 1 ? "flow/eco_repair.tcl" : "flow/eco_extracted.tcl"}]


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

set end_options [list -congestion_report_file $build/reports/${eco_reports}_congestion.rpt]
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
# The guides of a net, as lists of layer, via layer, box and congestion.
proc guide_entries {net} {
  set entries {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend entries [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $entries
}

# The half perimeter of a list of guide entries, in database units.
proc entries_span {entries} {
  if {![llength $entries]} { return 0 }
  set xs {}; set ys {}
  foreach entry $entries {
    lassign $entry layer via x0 y0 x1 y1
    lappend xs $x0 $x1; lappend ys $y0 $y1
  }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
# The pins of a net, as x y pairs in database units.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return $points
}
proc point_near {x y entries reach} {
  foreach entry $entries {
    lassign $entry layer via x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return 1
    }
  }
  return 0
}
# Whether every pin of a net lies within reach of one of the given guide boxes.
proc pins_inside {net entries reach} {
  foreach {x y} [pin_points $net] {
    if {![point_near $x $y $entries $reach]} {
      return 0
    }
  }
  return 1
}
# The pins of a net that lie outside every one of the given guide boxes.
proc pins_outside {net entries} {
  set outside {}
  foreach {x y} [pin_points $net] {
    if {![point_near $x $y $entries 0]} {
      lappend outside $x $y
    }
  }
  return $outside
}
# In T15 the cells that the setup repair had resized were moved up to 20 um by legalization, out of their
# nets' old guides (a guide cell is 7.2 um), and those nets went round by the die's east edge.
set old_guide_reach [expr {[info exists ::env(ECO_OLD_GUIDE_REACH_UM)] ? $::env(ECO_OLD_GUIDE_REACH_UM) : 30}]
set old_guides_only 0
set incremental_guides [dict create]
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
    # A net whose incremental guides detour, and whose pins all lie inside the old guides of the nets it came
    # from, is routed on those old guides alone: in T14 a nand4_1 that the repair had resized kept its pins
    # where they were, and its net went round by the die's east edge and channel 1 on the union (0.47 pF
    # against 0.08, setup -7.2 ns).
    set old_entries {}
    foreach origin $origins {
      lappend old_entries {*}[dict get $guides_before $origin]
    }
    set reach [expr {int($::old_guide_reach * $dbu)}]
    # Old guides that themselves detour are not taken alone: in T20 the worst net of R10 (a nand2_2 at the
    # east end of channel 2, routed round by the die's east edge) was given back its detour (0.32 pF).
    if {[guide_span $net] > [net_span $net] + 100 * $dbu && [pins_inside $net $old_entries $reach]
        && [entries_span $old_entries] <= [net_span $net] + 100 * $dbu} {
      # The incremental guides near a pin that lies outside the old ones (a resized cell that legalization
      # moved) stay as well, so that the router reaches the pin.
      set near {}
      foreach {x y} [pins_outside $net $old_entries] {
        foreach entry [guide_entries $net] {
          lassign $entry layer via x0 y0 x1 y1
          if {$x1 >= $x - $reach && $x0 <= $x + $reach && $y1 >= $y - $reach && $y0 <= $y + $reach} {
            lappend near $entry
          }
        }
      }
      dict set ::incremental_guides [$net getName] [guide_entries $net]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach entry [lsort -unique [concat $old_entries $near]] {
        lassign $entry layer via x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
      incr ::old_guides_only
      incr restored
      continue
    }
    # Otherwise the incremental route's own guides stay beside the old ones: with the old guides alone (T7),
    # two nets whose new buffers lay outside them were bridged across a calendar on Metal4 (36 shorts).
    set made [dict create]
    dict set ::incremental_guides [$net getName] [guide_entries $net]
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
  puts "old guides added on $restored nets ($::old_guides_only of them on their old guides alone); incremental guides detoured on $detoured (span over 100 um beyond the pins); $orphan without origin"
  return [list $restored $detoured $orphan]
}
set restore_stats [restore_guides $changed]

# NETS THAT THE ECO DID NOT CHANGE
# The incremental global route also moves nets that the ECO did not touch, to make room in full routing
# cells, and the detailed route then routes them again on their new guides. In T15 two such nets at the
# mouth of channel 2, each with the same pins as before, went round by the die's east edge (0.61 pF against
# 0.07; setup -15.7 ns). Every net that the ECO did not change keeps the guides it had.
proc all_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set guides [$net getName] [guide_entries $net]
  }
  return $guides
}
# Gives every net outside the given ones back its guides of the reference, and returns how many changed.
proc give_back_guides {reference nets} {
  set skip [dict create]
  foreach net $nets {
    dict set skip [$net getName] 1
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || ![dict exists $reference [$net getName]]} continue
    set before [dict get $reference [$net getName]]
    if {[lsort [guide_entries $net]] eq [lsort $before]} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $before {
      lassign $entry layer via x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    incr count
  }
  return $count
}
set guides_given_back [give_back_guides $guides_before $changed]
puts "nets that the ECO did not change, given back their guides: $guides_given_back"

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
set route_options [list -output_drc $build/reports/${eco_reports}_drc.rpt -verbose 1]
lappend route_options -droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 16}]
set access_retries 0
set access_nets 0
# DRT-0218 (guide not connected to the design): in T27 the old guides of u_mbist.g_check[5].read_word[3]
# and the incremental ones kept near its moved pins did not join. Such a net goes back to the incremental
# route's own guides, which reach every pin, and the route is run again.
proc unjoined_guides {output} {
  global block
  set count 0
  foreach {line name} [regexp -all -inline -line {DRT-0218\] Guide is not connected to design for net (\S+)} $output] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || ![dict exists $::incremental_guides [$net getName]]} {
      error "DRT-0218 on $name, whose incremental guides were not kept"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry [dict get $::incremental_guides [$net getName]] {
      lassign $entry layer via x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "DRT-0218 on [$net getName]: its incremental guides alone"
    incr ::unjoined_nets
    incr count
  }
  return $count
}
set unjoined_nets 0
proc route_changed_nets {} {
  global block route_options access_retries access_nets
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route {*}$route_options]} message]} {
      return
    }
    if {$attempt < 3 && [unjoined_guides $output] > 0} continue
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
while {$round < $rounds && [check_antennas -report_file $build/reports/${eco_reports}_antennas_$round.txt] > 0} {
  set pins [antenna_pins $build/reports/${eco_reports}_antennas_$round.txt]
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
  set guides_round [all_guides]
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
  set given_back [give_back_guides $guides_round [lsort -unique $repaired]]
  incr guides_given_back $given_back
  puts "antenna round [expr {$round}]: nets outside it given back their guides: $given_back"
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
set antennas [check_antennas -report_file $build/reports/${eco_reports}_antennas.txt]
write_db $build/${eco_out}_unchecked.odb
define_process_corner -ext_model_index 0 nominal
tee -variable extraction [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]

# A net that extraction cannot trace from a terminal has lost the wire at its pin, and its SPEF entry would
# stop read_spef (STA-1670).
set untraced [regexp -all -inline -line {RCX-0114\] Net \d+ (\S+) does not start} $extraction]
if {[llength $untraced] > 0} {
  file rename -force $build/${eco_out}_unchecked.odb $build/${eco_out}_failed.odb
  error "the ECO's route left [expr {[llength $untraced] / 2}] nets without a wire from their terminal:\
    [join [lmap {line net} $untraced {set net}] {, }]"
}
write_spef $build/$eco_out.spef
read_corner_spef $build/$eco_out.spef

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
  file rename -force $build/${eco_out}_unchecked.odb $build/${eco_out}_failed.odb
  error "the ECO's route left [llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
}
lappend slacks {*}[corner_slacks extracted_after]
if {$eco_round == 2} {
  set clock_over_after [clock_pins_over $clock_slew_limit]
  puts "clock pins over [format %.3f $clock_slew_limit] ns at slow after the ECO: [llength $clock_over_after]"
  lappend repair_lines "clock_pins_over_limit_after [llength $clock_over_after]"
}
report_corners $build/reports/${eco_reports}_timing.txt "after the ECO, extracted parasitics"
lap extract_after

set out [open $build/reports/$eco_reports.txt w]
puts $out [join $slacks "\n"]
foreach line $repair_lines {
  puts $out $line
}
puts $out "nets_on_old_guides_alone $old_guides_only"
puts $out "unchanged_nets_given_back_guides $guides_given_back"
puts $out "cells_added $added"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "cells_removed $removed"
puts $out "nets_rerouted [llength $changed]"
puts $out "guides_restored_detoured_orphan $restore_stats"
puts $out "clock_trunk_nets_rerouted $port_trunks"
puts $out "pin_access_retries $access_retries"
puts $out "pin_access_nets_rerouted $access_nets"
puts $out "nets_given_incremental_guides_alone $unjoined_nets"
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
    file rename -force $build/${eco_out}_unchecked.odb $build/${eco_out}_failed.odb
    error $message
  }
  puts "WARNING: $message; going on because ROUTE_WITH_OVERFLOW is set"
}
file rename -force $build/${eco_out}_unchecked.odb $build/$eco_out.odb
