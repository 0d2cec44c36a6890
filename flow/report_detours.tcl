# ROUTE DETOURS
# Lists the signal nets of a routed database whose global-route guides reach further than their pins: the
# half perimeter of the guides' bounding box against that of the pins, in um. A net that the global route
# sent round the calendar column shows a guide box reaching the die's east edge while its pins lie west
# of it by more than the same excess. A diagnostic report only; it judges nothing.
#   DETOUR_DB      the database (default $FLOW_BUILD/9_route.odb)
#   DETOUR_REPORT  the report (default $FLOW_BUILD/reports/detours.txt)
#   DETOUR_MIN_UM  the least excess of guide span over pin span to list (default 100)
set build $::env(FLOW_BUILD)
set db_file [expr {[info exists ::env(DETOUR_DB)] ? $::env(DETOUR_DB) : "$build/9_route.odb"}]
set report [expr {[info exists ::env(DETOUR_REPORT)] ? $::env(DETOUR_REPORT) : "$build/reports/detours.txt"}]
set min_um [expr {[info exists ::env(DETOUR_MIN_UM)] ? $::env(DETOUR_MIN_UM) : 100}]
read_db $db_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x1 [[$block getDieArea] xMax]

proc span {xs ys} {
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set rows {}
set nets 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}
  set ys {}
  set driver "-"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  if {[llength $xs] < 2} continue
  incr nets
  set gx {}
  set gy {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend gx [$box xMin] [$box xMax]
    lappend gy [$box yMin] [$box yMax]
  }
  if {![llength $gx]} {
    incr unguided
    continue
  }
  set pin_span [span $xs $ys]
  set guide_span [span $gx $gy]
  if {$guide_span - $pin_span > $min_um * $dbu} {
    set gx [lsort -integer $gx]
    set pins_east [lindex [lsort -integer $xs] end]
    set east [expr {[lindex $gx end] >= $die_x1 - 20 * $dbu && [lindex $gx end] - $pins_east > $min_um * $dbu ? "yes" : "no"}]
    lappend rows [list [$net getName] [expr {$pin_span / double($dbu)}] [expr {$guide_span / double($dbu)}] \
      [expr {$pins_east / double($dbu)}] [expr {[lindex $gx end] / double($dbu)}] $east $driver]
  }
}
if {$nets == 0} {
  error "no signal net with two pins or more in $db_file"
}
if {$unguided > 0} {
  error "$unguided nets of $db_file have no guides, so their detours cannot be read"
}
set out [open $report w]
puts $out "# detours in $db_file: guide span over pin span by more than $min_um um"
puts $out "signal_nets $nets"
puts $out "detoured_nets [llength $rows]"
puts $out "detoured_to_east_edge [llength [lsearch -all -index 5 $rows yes]]"
puts $out "# net pin_span_um guide_span_um pins_east_um guides_east_um reaches_east_edge driver"
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $out [format "%s %.1f %.1f %.1f %.1f %s %s" {*}$row]
}
close $out
puts "detours: [llength $rows] of $nets nets, [llength [lsearch -all -index 5 $rows yes]] to the east edge; $report"
