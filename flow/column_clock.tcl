# CLOCK NETS ACROSS REGIONS
# A tree net whose sinks (registers or the next level's buffers) lie in several column regions would be routed through the macros. Each column
# region other than the driver's gets a clock buffer at its west mouth, level with its sinks, which takes
# over that region's sinks.
proc split_column_clock_nets {buffer_cell} {
  global column_x0 column_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set added 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![clock_net $net] && [$net getSigType] ne "CLOCK"} continue
    set driver_region west
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set region [center_region [$iterm getBBox]]
      } else {
        set region [center_region [$inst getBBox]]
      }
      if {[$iterm isOutputSignal]} {
        set driver_region $region
      } elseif {[$iterm isInputSignal] && $region ne "west"} {
        dict lappend loads $region $iterm
      }
    }
    set foreign [lsearch -all -inline -not -exact [dict keys $loads] $driver_region]
    if {[llength $foreign] == 0 || ($driver_region eq "west" && [llength $foreign] == 1)} continue
    incr count
    foreach region $foreign {
      lassign [lindex $column_regions $region] y0 y1
      set sum 0
      foreach iterm [dict get $loads $region] {
        set box [$iterm getBBox]
        incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set y [expr {min(max($sum / [llength [dict get $loads $region]], $y0), $y1 - [$master getHeight])}]
      while {[$block findInst "clkbuf_column_$buffers"] ne "NULL"} {
        incr buffers
      }
      set name "clkbuf_column_$buffers"
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "clknet_column_$buffers"]
      $branch setSigType CLOCK
      foreach iterm [dict get $loads $region] {
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      $inst setLocation [expr {round($column_x0 - 2.0 * $dbu) - [$master getWidth]}] $y
      $inst setPlacementStatus PLACED
      incr buffers
      incr added
    }
  }
  return [list $count $added]
}

# TREE FANOUT
# The tree builder gave the root of each small gated branch 16 loads, against the kit's limit of 8. Such a
# net's loads are sorted by region and position and taken over in groups of 8 by new buffers, each placed
# at its group's centre.
proc limit_clock_fanout {buffer_cell limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set added 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([$net getSigType] ne "CLOCK" && ![clock_net $net])} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend loads [list [center_region $box] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $loads] <= $limit} continue
    incr count
    set loads [lsort -index 1 -integer [lsort -index 0 $loads]]
    set sorted {}
    foreach region [lsort -unique [lmap load $loads {lindex $load 0}]] {
      lappend sorted {*}[lsearch -all -inline -index 0 -exact $loads $region]
    }
    for {set first 0} {$first < [llength $sorted]} {incr first $limit} {
      set group [lrange $sorted $first [expr {$first + $limit - 1}]]
      while {[$block findInst "clkbuf_fanout_$buffers"] ne "NULL"} {
        incr buffers
      }
      set inst [odb::dbInst_create $block $master "clkbuf_fanout_$buffers"]
      set branch [odb::dbNet_create $block "clknet_fanout_$buffers"]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load region x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      $inst setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr buffers
      incr added
    }
  }
  return [list $count $added]
}
