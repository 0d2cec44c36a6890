# CALENDAR COLUMN REGIONS
# A macro leaves no vertical routing layer over it, so the calendar column splits into regions that a net
# can join only through their west ends: the four shared channels and the band under the column.
proc column_regions {} {
  global column_x0 column_regions
  set block [ord::get_db_block]
  set column_x0 1e15
  foreach inst [$block getInsts] {
    if {![regexp {^g_calendar\\\[(\d+)\\\]\.u_calendar\.u_macro$} [$inst getName] -> k]} continue
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin])}]
    set y0($k) [$box yMin]
    set y1($k) [$box yMax]
  }
  if {[array size y0] != 8} {
    error "expected 8 calendar macros, found [array size y0]"
  }
  set column_regions {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend column_regions [list $y1([expr {2 * $pair + 1}]) $y0([expr {2 * $pair}])]
  }
  lappend column_regions [list [[$block getCoreArea] yMin] $y0(7)]
}

# The region of a point in database units: west of the column, or the index of the nearest column region.
proc region_of {x y} {
  global column_x0 column_regions
  if {$x < $column_x0} {
    return west
  }
  set nearest 0
  set distance 1e15
  for {set r 0} {$r < [llength $column_regions]} {incr r} {
    lassign [lindex $column_regions $r] y0 y1
    set d [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$d < $distance} {
      set distance $d
      set nearest $r
    }
  }
  return $nearest
}

proc center_region {box} {
  return [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELLS ACROSS REGIONS
# The placers see no wall between two channels, so they put a cell that serves several outputs (the
# logger's record select, a shared buffer) between its loads, inside the column, and its nets then cross
# the macros. A cell whose nets reach exactly one other column region moves into that region. A cell
# whose nets reach two or more moves to the column's west edge, at its own height, from where every
# region is reached through its mouth. Buffers are judged first, since a misplaced repeater would
# otherwise drag its neighbours along. Cells on a macro pin stay, unless they are buffers. Clock nets,
# nets of more than max_pins pins and scan hops do not count: the tree and split_column_nets take the
# first two, and a chain steps between regions at the column's ends by design. A clock gate follows the
# registers that it clocks, since left in another channel it fed them over a mouth buffer 0.5 pF away.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK A_BIST_CLK}} {
      return 1
    }
  }
  return 0
}

proc clear_column_crossings {max_pins} {
  global column_x0 column_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(10.0 * $dbu)}]
  set moved 0
  foreach pass {buffers others} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed]} continue
      set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
      if {($pass eq "buffers") != $buffer} continue
      set box [$inst getBBox]
      set own [center_region $box]
      if {$own eq "west"} continue
      set on_macro 0
      set reached {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne "GCLK"} continue
        set terms [$net getITerms]
        set gate_output [expr {[[$iterm getMTerm] getName] eq "GCLK"}]
        if {([llength $terms] > $max_pins || [clock_net $net]) && !$gate_output} continue
        foreach term $terms {
          set other [$term getInst]
          if {$other eq $inst || [[$term getMTerm] getName] eq "SCD"} continue
          if {[[$other getMaster] isBlock]} {
            set on_macro 1
            set region [center_region [$term getBBox]]
          } else {
            set region [center_region [$other getBBox]]
          }
          if {$region ne "west" && $region ni $reached} {
            lappend reached $region
          }
        }
      }
      if {[llength $reached] == 0 || $reached eq [list $own] || ($on_macro && !$buffer)} continue
      set foreign [lsearch -all -inline -not -exact $reached $own]
      if {[llength $reached] == 1 && [llength $foreign] == 1} {
        lassign [lindex $column_regions [lindex $foreign 0]] y0 y1
        set y [expr {min(max([$box yMin], $y0 + $margin), $y1 - $margin - [$box getDY])}]
        $inst setLocation [$box xMin] $y
      } else {
        $inst setLocation [expr {$column_x0 - 2 * $margin / 10 - [$box getDX]}] [$box yMin]
      }
      incr moved
    }
  }
  return $moved
}

# NETS ACROSS REGIONS
# A net whose loads lie in several column regions would still be routed as one tree through the macros.
# Each column region other than the driver's gets its own buffer at its west mouth, which takes over that
# region's loads, so that the net itself runs west of the column.
proc split_column_nets {buffer_cell} {
  global column_x0 column_regions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set added 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [clock_net $net]} continue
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
      while {[$block findInst "column_split_$buffers"] ne "NULL"} {
        incr buffers
      }
      set name "column_split_$buffers"
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach iterm [dict get $loads $region] {
        $iterm disconnect
        $iterm connect $branch
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $branch
      $inst setLocation [expr {round($column_x0 - 2.0 * $dbu) - [$master getWidth]}] [expr {($y0 + $y1) / 2}]
      $inst setPlacementStatus PLACED
      incr buffers
      incr added
    }
  }
  return [list $count $added]
}

# TIE CELLS
# Each tie cell drives one pin. The column rules and repair move its load, and a tie left behind had
# crossed a whole channel (up to 780 um). Every tie goes back beside its load before legalization, and
# one that holds a macro pin goes just outside the macro's edge at the pin.
proc place_ties_at_loads {} {
  set block [ord::get_db_block]
  set reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set pin [$iterm getBBox]
        set outline [$load getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
          set y [expr {[$outline yMin] - [$master getHeight]}]
        } else {
          set y [$outline yMax]
        }
      } else {
        set box [$load getBBox]
        set x [expr {[$box xMin] - [$master getWidth]}]
        set y [$box yMin]
      }
      lassign [$inst getLocation] tie_x tie_y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $reach} {
        $inst setLocation $x $y
        incr moved
      }
      break
    }
  }
  return $moved
}

# SRAM PIN DRIVERS
# The global placer put the calendars' write-data merge logic west of the column, next to the rest of its
# output unit, so that a buf_2 at the mouth drove A_DIN[35] of calendar 4 over 470 um (393 fF, 1.9 ns
# slew, R3's worst setup path). The cell that drives each calendar input pin goes to the pin, just
# outside the macro's edge in its channel, and the net into it is left to the repair that follows.
proc place_macro_pin_drivers {} {
  global column_x0
  set block [ord::get_db_block]
  set moved 0
  foreach macro [$block getInsts] {
    if {![regexp {^g_calendar} [$macro getName]] || ![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [clock_net [$iterm getNet]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set driver NULL
      set others 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } elseif {[$term getInst] ne $macro} {
          incr others
        }
      }
      if {$others || $driver eq "NULL" || [$driver isFixed] || [[$driver getMaster] isBlock]} continue
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      set master [$driver getMaster]
      set pin [$iterm getBBox]
      set x [expr {max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, $column_x0)}]
      if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {[$outline yMin] - [$master getHeight]}]
      } else {
        set y [$outline yMax]
      }
      $driver setLocation $x $y
      incr moved
    }
  }
  return $moved
}
