source flow/kit.tcl

read_db $build/6_pdn.odb
read_constraints func
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Creates a region over a box in um and puts the instances in its group, which must stay inside. The
# legalizer also keeps every other cell out of it, so a region holds its group and nothing else.
proc place_group {name instances x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "group %s: %d instances in (%.0f %.0f) (%.0f %.0f)" $name [llength $instances] $x0 $y0 $x1 $y1]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# TIE CELLS
# Synthesis left one tie cell of each kind for the whole block, so each load gets its own.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# PORT BUFFERS
# Every port that switches gets its own buffer at the pin. scan_en is held by case analysis here,
# so buffer_ports passes it over and it gets one by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered

# VECTOR STAGES
# The two stages are a full cycle apart, one beside each edge, in the strip over which the pins were placed.
set strip_x0 1e9
set strip_x1 0
foreach bterm [$block getBTerms] {
  if {[string match vec_in* [$bterm getName]]} {
    set box [$bterm getBBox]
    set strip_x0 [expr {min($strip_x0, double([$box xMin]) / $dbu)}]
    set strip_x1 [expr {max($strip_x1, double([$box xMax]) / $dbu)}]
  }
}
set band 200.0
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
place_group vector_north [instances_of u_vec_stage_north.*] $strip_x0 [expr {$core_y1 - $band}] $strip_x1 $core_y1
place_group vector_south [instances_of u_vec_stage_south.*] $strip_x0 $core_y0 $strip_x1 [expr {$core_y0 + $band}]

# LOGGER BAND GROUP
# No vertical routing layer is left over a macro. History bank 1 faces north onto the band under the last
# calendar, whose back is over it, so a cell of another unit in that band would have its nets cross the
# calendar. The band therefore holds only the cells that serve bank 1, placed as a group: the registers
# and tie cells on its pins. Its A_DIN comes from the logger's record register, which also drives bank 0,
# so that net and its fan-in stay out of the group. Bank 0 faces open logic and needs no group.
# The calendars' shared channels have no group: with one per 50 um channel (run P8) the cone of the merge
# logic filled each channel and the global route overflowed along the channels by more than twice as much.

# Cells on the nets of the given macros' signal pins, where the net reaches no other macro and has at most
# 16 pins, and the combinational fan-in of each A_DIN pin up to the registers.
proc channel_cells {macros} {
  set cells [dict create]
  set din_drivers {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "A_CLK"} continue
      set terms [$net getITerms]
      if {[llength $terms] > 16} continue
      set foreign 0
      foreach term $terms {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] && $inst ni $macros} {
          set foreign 1
        }
      }
      if {$foreign} continue
      foreach term $terms {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} {
          dict set cells [$inst getName] $inst
          if {[string match A_DIN* [[$iterm getMTerm] getName]] && [$term isOutputSignal]} {
            lappend din_drivers $inst
          }
        }
      }
    }
  }
  set front $din_drivers
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
          if {![$term isOutputSignal]} continue
          set driver [$term getInst]
          if {[string match sg13g2_*df* [[$driver getMaster] getName]] || [dict exists $cells [$driver getName]]} continue
          dict set cells [$driver getName] $driver
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return [dict values $cells]
}

proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

set halo 5.0
set bank1 [macro_named {^u_history_bank_1\.u_macro$}]
set last_calendar [macro_named {^g_calendar\\\[7\\\]\.u_calendar\.u_macro$}]
set box1 [$bank1 getBBox]
set box7 [$last_calendar getBBox]
place_group logger_band [channel_cells [list $bank1]] \
  [expr {double([$box1 xMin]) / $dbu}] [expr {double([$box1 yMax]) / $dbu + $halo}] \
  [expr {double([$box1 xMax]) / $dbu}] [expr {double([$box7 yMin]) / $dbu - $halo}]

# GLOBAL PLACEMENT
# The placer's trial buffering stops on some nets of high fanout (RSZ-2008, "wire step options empty", an
# internal error of the resizer's rebuffering). Those nets are held untouched while the placer runs and
# are buffered by repair_design after it.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] > 64} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
puts "nets held from trial buffering: [llength $held_nets]"
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach net $held_nets {
  $net setDoNotTouch 0
}

source flow/column.tcl
column_regions
puts "cells moved out of the calendar column: [clear_column_crossings 16]"

global_connect
check_constraints
write_db $build/7_1_global.odb
