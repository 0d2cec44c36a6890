# CLOCK TRUNK FROM THE FLOORPLAN (CLOCK_TRUNK=1; off by default, judged after the tree only)
# The tree builder's H-tree over the whole die roots clk near the die's centre, 1.05 ns from the port at
# slow after a buffer and two pad buffers (R11's tree stage), and runs four levels before the column's
# mouths and the clock gates. Here clk gets a trunk laid from the floorplan instead. The registers, with
# each gate's registers at their own places, are split into tap groups: the five column regions (the four
# channels and the band under the column) one each, and the logic west of the column by median cuts into
# groups of at most CLOCK_TAP_SINKS (760: 16 groups). Each group gets a buf_16 tap at its centre. A tree of
# buf_16 joins the port to the taps: the taps are split in two by median cuts, each split has a branch
# buffer where its group's box comes nearest to its driver (so that no path turns back on itself), and
# repeaters stand at most CLOCK_TRUNK_STEP (450 um) apart on the way; a column tap is reached along its
# channel from the west mouth. Each clock gate is driven from the tap of the group that holds most of its
# registers; a further group that holds at least CLOCK_GATE_CLONE_MIN of them gets a clone of the gate.
# The tree builder then lays leaf trees below the taps and the gates only. Trials T22 to T26 (runs/) give
# the figures after the tree stage, and two of them at the global route; none has been routed further.

proc trunk_point {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits a list of {x y item} into groups of at most limit by median cuts across the wider spread.
proc median_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [median_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [median_groups [lrange $sorted $half end] $limit]]
}

proc trunk_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set box [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(round($x) - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y) - [$master getHeight] / 2, [$box yMin]), [$box yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# Drives the input pin of a trunk buffer from net (driven at from) through repeaters along a path of
# corner points, one at most every trunk_step.
proc trunk_edge {net from path input} {
  global trunk_master trunk_step trunk_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$trunk_step * $dbu}]
  set points [concat [list $from] $path]
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set repeaters [expr {int(ceil($length / $step)) - 1}]
  for {set r 1} {$r <= $repeaters} {incr r} {
    set at [expr {$length * $r / ($repeaters + 1)}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$at <= $piece || $i == [llength $points] - 1} {
        set f [expr {$piece > 0 ? min(1.0, $at / $piece) : 0.0}]
        set x [expr {$x0 + $f * ($x1 - $x0)}]
        set y [expr {$y0 + $f * ($y1 - $y0)}]
        break
      }
      set at [expr {$at - $piece}]
    }
    lassign [trunk_buffer $trunk_master clktrunk_[incr trunk_count] $x $y] inst next
    [$inst findITerm A] connect $net
    set net $next
  }
  $input connect $net
}

# An L-shaped path from a to b: along x first, then y; into the column only along a channel.
proc trunk_path {a b} {
  global column_x0
  lassign $a xa ya
  lassign $b xb yb
  set mouth [expr {$column_x0 - 20000}]
  if {$xb >= $column_x0} {
    return [list [list $mouth $ya] [list $mouth $yb] $b]
  }
  return [list [list $xb $ya] $b]
}

# Builds the trunk below net, driven at from, over taps (each {x y input_iterm}).
proc trunk_tree {net from taps} {
  global trunk_master trunk_count column_x0
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] x y input
    trunk_edge $net $from [trunk_path $from [list $x $y]] $input
    return
  }
  # A column tap counts at its mouth for the split.
  set anchors [lmap t $taps {
    lassign $t x y input
    list [expr {$x >= $column_x0 ? $column_x0 - 20000 : $x}] $y $t
  }]
  set halves [median_groups $anchors [expr {([llength $anchors] + 1) / 2}]]
  set xs [lmap a $anchors {lindex $a 0}]
  set ys [lmap a $anchors {lindex $a 1}]
  # The branch buffer stands where the group's box comes nearest to the driver, so that no path turns
  # back on itself; a tree of such points is as short to each tap as the taps' own distance.
  lassign $from fx fy
  set cx [expr {min(max($fx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set cy [expr {min(max($fy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  lassign [trunk_buffer $trunk_master clktrunk_[incr trunk_count] $cx $cy] inst branch
  trunk_edge $net $from [trunk_path $from [list $cx $cy]] [$inst findITerm A]
  foreach half $halves {
    trunk_tree $branch [list $cx $cy] [lmap a $half {lindex $a 2}]
  }
}

proc build_clock_trunk {port west_limit} {
  global column_x0 column_regions trunk_master trunk_step trunk_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set trunk_master [$db findMaster sg13g2_buf_16]
  set trunk_count 0
  set root_net [[$block findBTerm $port] getNet]

  # Registers behind each gate count at their own place; the gate follows them.
  set points {}
  set gate_loads [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      set gclk [[$inst findITerm GCLK] getNet]
      foreach load [$gclk getITerms] {
        if {![$load isInputSignal]} continue
        lappend points [concat [trunk_point $load] [list [list gated $inst $load]]]
      }
    } else {
      lappend points [concat [trunk_point $iterm] [list [list direct $iterm]]]
    }
  }
  set column [dict create]
  set west {}
  foreach p $points {
    lassign $p x y
    set region [region_of $x $y]
    if {$region eq "west"} {
      lappend west $p
    } else {
      dict lappend column $region $p
    }
  }
  set groups [median_groups $west $west_limit]
  foreach region [lsort [dict keys $column]] {
    lappend groups [dict get $column $region]
  }

  # Each gate is driven from the tap of the group that holds most of its registers. A further group
  # that holds at least clone_min of them gets a clone of the gate of its own.
  set gate_counts [dict create]
  set index 0
  foreach group $groups {
    foreach p $group {
      lassign [lindex $p 2] kind a b
      if {$kind eq "gated"} {
        dict incr gate_counts [list $a $index]
      }
    }
    incr index
  }
  set gate_home [dict create]
  dict for {key count} $gate_counts {
    lassign $key gate index
    if {![dict exists $gate_home $gate] || $count > [dict get $gate_counts [list $gate [dict get $gate_home $gate]]]} {
      dict set gate_home $gate $index
    }
  }

  set taps {}
  set leaf_nets {}
  set clones 0
  set index 0
  foreach group $groups {
    set xs [lmap p $group {lindex $p 0}]
    set ys [lmap p $group {lindex $p 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [trunk_buffer $trunk_master clktap_$index $cx $cy] tap tap_net
    lappend leaf_nets $tap_net
    set by_gate [dict create]
    foreach p $group {
      lassign [lindex $p 2] kind a b
      if {$kind eq "direct"} {
        $a disconnect
        $a connect $tap_net
      } else {
        dict lappend by_gate $a [lrange $p 0 1] $b
      }
    }
    set gates 0
    dict for {gate entries} $by_gate {
      set home [expr {[dict get $gate_home $gate] == $index}]
      if {!$home && [dict get $gate_counts [list $gate $index]] < $::trunk_clone_min} continue
      incr gates
      if {!$home} {
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap$index"]
        foreach pin [$gate getITerms] {
          set name [[$pin getMTerm] getName]
          if {$name in {CLK GCLK} || [$pin getNet] eq "NULL" || ![$pin isInputSignal]} continue
          [$clone findITerm $name] connect [$pin getNet]
        }
        set gclk [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_tap$index"]
        $gclk setSigType CLOCK
        [$clone findITerm GCLK] connect $gclk
        foreach {point load} $entries {
          $load disconnect
          $load connect $gclk
        }
        set cell $clone
        set sx 0.0
        set sy 0.0
        set n 0
        foreach {point load} $entries {
          set sx [expr {$sx + [lindex $point 0]}]
          set sy [expr {$sy + [lindex $point 1]}]
          incr n
        }
        $cell setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
        $cell setPlacementStatus PLACED
        incr clones
      } else {
        set cell $gate
        set gclk [[$gate findITerm GCLK] getNet]
      }
      set clk_pin [$cell findITerm CLK]
      $clk_pin disconnect
      $clk_pin connect $tap_net
      if {$gclk ni $leaf_nets} {
        lappend leaf_nets $gclk
      }
    }
    lappend taps [list [expr {round($cx)}] [expr {round($cy)}] [$tap findITerm A]]
    puts [format "clock tap %2d: %5d sinks, %3d gates, at (%.0f, %.0f) um" $index [llength $group] \
      $gates [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    incr index
  }

  # The root buffer stands just above the history banks, over the port.
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set bank_top 0
  foreach inst [$block getInsts] {
    if {[string match u_history_bank_* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
  }
  set ry [expr {$bank_top + 8000}]
  lassign [trunk_buffer $trunk_master clktrunk_root [expr {$px - 3000}] $ry] root root_out
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "clock trunk: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on $port"
    }
  }
  [$root findITerm A] connect $root_net
  trunk_tree $root_out [list [expr {$px - 3000}] $ry] $taps
  puts "clock trunk: [llength $taps] taps, [expr {$trunk_count + 1}] trunk buffers, $clones gate clones"
  return $leaf_nets
}
set ::trunk_clone_min [expr {[info exists ::env(CLOCK_GATE_CLONE_MIN)] ? $::env(CLOCK_GATE_CLONE_MIN) : 1000000}]
