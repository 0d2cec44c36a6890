source flow/kit.tcl

read_db $build/5_pins.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! is joined to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 pairs are centred every W/36, so that one pair lies under each tap, with VDD 20 um west of VSS.
# A second, narrower set halfway between them halves the length of rail that each stack feeds.
# A stripe's offset locates its centre line from the core's west or south edge.
set pair_pitch [expr {$width / 36.0}]
set pair_gap 20.0
set top1_width 10.0
set top1_offset [expr {$pair_pitch - $pair_gap / 2 - $core_x0}]
set feeder_width 6.0
set feeder_offset [expr {$top1_offset - 0.005 * round($pair_pitch / 2 / 0.005)}] ;# half a pitch on the 5 nm grid

# The outer TopMetal2 pairs lie along the core's south and north edges, where they join the taps of each edge.
set top2_width 10.0
set top2_gap 14.0
set top2_pairs 21
set core_height [expr {$core_y1 - $core_y0}]
set top2_pitch [expr {floor(100.0 * ($core_height - $top2_width - $top2_gap) / ($top2_pairs - 1)) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing [expr {$pair_gap - $top1_width}] \
  -pitch $pair_pitch -offset $top1_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $feeder_width -spacing [expr {$pair_gap - $feeder_width}] \
  -pitch $pair_pitch -offset $feeder_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing [expr {$top2_gap - $top2_width}] \
  -pitch $top2_pitch -offset [expr {$top2_width / 2}] -starts_with POWER

# Two cuts a level carry a rail's current with a wide margin. Full-width stacks would close every Metal2
# and Metal4 track under the TopMetal1 straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins are upright Metal4 stripes, VDD! in the lower third and VDDARRAY! above it
# (the other way round in MX). Two Metal5 pairs, placed symmetrically about the macro's middle, put one
# VDD strap over each of the two and stay over the macro, off the channels.
set macro_height [expr {double([[[ord::get_db] findMaster $sram] getHeight]) / $dbu}]
set macro_strap_width 6.0
set macro_strap_gap 10.0
set macro_strap_offset 19.4 ;# middle of the 38.8 um of VDD!
set macro_strap_pitch [expr {$macro_height - 2 * $macro_strap_offset}]

define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing [expr {$macro_strap_gap - $macro_strap_width}] \
  -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TAPS
# The chip grid feeds the block through TopMetal2 pads at the die edge, each over the end of a TopMetal1
# strap of its own net: three pairs on the north edge and two on the south, VDD 20 um west of VSS.
# A tap is as wide as the strap under it, and TopVia2 cuts fill their overlap.
set via [$tech findVia TopVia2EWNS]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set via_pitch 2.0
set via_margin 0.95

foreach {edge fraction} {north 1/6 north 1/2 north 5/6 south 1/4 south 3/4} {
  set center [expr {$width * double([lindex [split $fraction /] 0]) / [lindex [split $fraction /] 1]}]
  foreach {net_name x} [list VDD [expr {$center - $pair_gap / 2}] VSS [expr {$center + $pair_gap / 2}]] {
    set net [$block findNet $net_name]
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $top1 && [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error [format "no TopMetal1 %s strap under the %s tap at x = %.2f" $net_name $edge $x]
    }
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    if {$edge eq "north"} {
      set y0 [expr {round(($core_y1 + 2.0) * $dbu)}]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [expr {round(($core_y0 - 2.0) * $dbu)}]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top2 $x0 $y0 $x1 $y1 STRIPE
    for {set vx [expr {$x0 + round($via_margin * $dbu)}]} {$vx <= $x1 - $via_margin * $dbu} {incr vx [expr {round($via_pitch * $dbu)}]} {
      for {set vy [expr {$y0 + round($via_margin * $dbu)}]} {$vy <= $y1 - $via_margin * $dbu} {incr vy [expr {round($via_pitch * $dbu)}]} {
        odb::dbSBox_create $swire $via $vx $vy STRIPE
      }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top2 $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    set edge_y [expr {$edge eq "north" ? double([$die yMax]) / $dbu - 1.0 : 1.0}]
    lappend tap_centers($net_name) [list [expr {($x0 + $x1) / 2}] $edge]
    lappend sources($net_name) [format {["TopMetal2", %.3f, %.2f]} [expr {($x0 + $x1) / 2.0 / $dbu}] $edge_y]
  }
}

# SRAM STRAPS UNDER THE TAPS
# A tap's strap meets an SRAM's Metal5 strap of its net where the macro lies under the tap, and the solver
# carries mesh current through the macro from there: R3's Metal5 VDD strap over bank 1 at the south 3W/4
# tap took 16.3 mA from TopVia1 and 7.5 mA of it west over its 6 um, 104.5% of the allowed density.
# Across 40 um either side of each tap's strap, the Metal5 straps of its net over a macro within 100 um
# of the tap's edge are tripled in width, away from the other net's strap and inside the macro.
set metal5 [$tech findLayer Metal5]
set reach [expr {round(40.0 * $dbu)}]
set reach_edge [expr {round(100.0 * $dbu)}]
set widened 0
foreach net_name {VDD VSS} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $net_name]
  foreach tap $tap_centers($net_name) {
    lassign $tap tap_x edge
    set macro ""
    foreach candidate [$block getInsts] {
      if {![[$candidate getMaster] isBlock]} continue
      set box [$candidate getBBox]
      if {$tap_x < [$box xMin] || $tap_x > [$box xMax]} continue
      set distance [expr {$edge eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
      if {$distance < $reach_edge && ($macro eq "" || $distance < $nearest_macro)} {
        set macro $candidate
        set nearest_macro $distance
      }
    }
    if {$macro ne ""} {
      set outline [$macro getBBox]
      set straps {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
          if {[$box xMin] > $tap_x || [$box xMax] < $tap_x} continue
          if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} continue
          lappend straps $box
        }
      }
      foreach box $straps {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach swire [[$block findNet $other] getSWires] {
          foreach candidate [$swire getWires] {
            if {[$candidate isVia] || [$candidate getTechLayer] ne $metal5} continue
            if {[$candidate xMin] > $tap_x || [$candidate xMax] < $tap_x} continue
            set distance [expr {([$candidate yMin] + [$candidate yMax]) / 2 - $center}]
            if {$nearest eq "" || abs($distance) < abs($nearest)} {
              set nearest $distance
            }
          }
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$nearest ne "" && $nearest > 0} {
          set y0 [expr {max([$box yMin] - 2 * $height, [$outline yMin])}]
          set y1 [$box yMax]
        } else {
          set y0 [$box yMin]
          set y1 [expr {min([$box yMax] + 2 * $height, [$outline yMax])}]
        }
        set x0 [expr {max($tap_x - $reach, [$outline xMin])}]
        set x1 [expr {min($tap_x + $reach, [$outline xMax])}]
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
        incr widened
      }
    }
  }
}
puts "SRAM straps widened under the taps: $widened"

# The sign-off configuration feeds each net at these points, one at the die-edge end of each tap.
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}

# SUPPLY CHECKS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/6_pdn.odb
