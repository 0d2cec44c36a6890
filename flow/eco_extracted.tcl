# ECO ROUND 2: REPAIR ON THE EXTRACTION OF ROUND 1
# Sourced by flow/eco.tcl (ECO_ROUND=2) between the start and the end of its incremental global route.
# Round 1 times the nets that it changes on estimates and puts its isolating buffers in after its repair,
# so what it leaves is seen only on the extraction at its end. Here every net carries that extraction, as
# sign-off times it. It sets repair_lines, the figures that the stage's report gives.
#
# What R13 left after round 1 (make signoff from a clean checkout of 3ad42c8; its sign-off read the same
# worst setup slack as round 1's extraction, -0.122 ns):
# - setup on 6 endpoints. The worst, u_timebase.now[0] into output 1's trig_fine[2], ran through round 1's
#   own isolating buf_4, which drove 428 fF of wire at 0.69 ns slew, and a buf_1 of placement that drove
#   68 fF; the paths into columns 5 and 6's out_rec ran through buf_1 and nand2_1 drivers of 41 to 60 fF.
#   All of these have stronger twins, so sizing on the extraction mends them.
# - clock-pin slew at typical 172.5 ps against the sign-off's 150 ps, on port 1's deskewed-stage leaf
#   (clknet_5_16__leaf_g_port[1].u_port.deskewed_clock): its buf_16 leaves the driver at 41 ps, but its
#   five registers lie up to 520 um apart, and 206 fF of wire (1.3 kOhm) rounds the edge at the far pins.
#   Output 0's release_low[43] read 155.7 ps on a leaf of the same kind. Those leaves were laid by the tree
#   stage; a buffer beside the far pins gives them a sharp edge again.

# CLOCK LEAVES
# Every register clock pin whose slew at the slow corner is over ECO_CLOCK_SLEW ns is moved, with the pins
# of its leaf that lie within ECO_CLOCK_GROUP_UM of it and are over the limit too, to a buf_8 at their
# centre, which the leaf then drives. On R13 the pins read 1.25 to 1.33 times their typical slew at slow
# (172.5 ps typical, 215.0 ps slow), so 0.17 ns at slow holds typical under 136 ps.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.17}]
set clock_group_um [expr {[info exists ::env(ECO_CLOCK_GROUP_UM)] ? $::env(ECO_CLOCK_GROUP_UM) : 100}]

# The register clock pins over a slew limit, as a list of the pin's database terminal and its slew in ns.
proc clock_pins_over {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found [list [sta::sta_to_db_pin $pin] $slew]
    }
  }
  return $found
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set clock_over_before [clock_pins_over $clock_slew_limit]
set clock_lines {}
# The pins over the limit, gathered by the net that clocks them.
set over_by_net [dict create]
foreach entry $clock_over_before {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "clock pin [[$iterm getInst] getName]/CLK is not on a clock net"
  }
  dict lappend over_by_net [$net getName] $entry
}
set leaf_buffers 0
set leaf_pins_moved 0
dict for {net_name entries} $over_by_net {
  set net [$block findNet $net_name]
  # Pins are taken in order of slew, and each starts a group or joins the first group whose first pin lies
  # within reach.
  set groups {}
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    lassign $entry iterm slew
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "no position for [[$iterm getInst] getName]/CLK"
    }
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $clock_group_um * $dbu} {
        lset groups $index end+1 [list $x $y $iterm]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y $iterm]]
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    while {[$block findInst "eco_clkleaf_$leaf_buffers"] ne "NULL" || [$block findNet "eco_clkleaf_net_$leaf_buffers"] ne "NULL"} {
      incr leaf_buffers
    }
    set buffer [odb::dbInst_create $block $leaf_buffer "eco_clkleaf_$leaf_buffers"]
    set output [odb::dbNet_create $block "eco_clkleaf_net_$leaf_buffers"]
    $output setSigType CLOCK
    set names {}
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
      lappend names [[$iterm getInst] getName]
      incr leaf_pins_moved
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    lappend clock_lines [format "eco_clkleaf_%d on %s at (%.1f, %.1f): %s" $leaf_buffers $net_name \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [join $names {, }]]
    incr leaf_buffers
  }
}
puts "clock pins over [format %.3f $clock_slew_limit] ns at slow: [llength $clock_over_before]; moved $leaf_pins_moved to $leaf_buffers leaf buffers"
foreach line $clock_lines {
  puts "  $line"
}
lap clock_leaves

# SETUP BY SIZING
# Sizing and pin swaps only, as in round 1, and for the same reasons; the endpoints are now timed on the
# extraction, so the margin covers only the reroute of the resized cells' nets and the sign-off's own
# extraction.
set extracted_setup_margin [expr {[info exists ::env(ECO_EXTRACTED_SETUP_MARGIN)] ? $::env(ECO_EXTRACTED_SETUP_MARGIN) : 0.03}]
repair_timing -setup -setup_margin $extracted_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
lap repair_setup

# HOLD
# With the same margin as round 1, for the registers whose clock the leaf buffers delayed.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]
repair_timing -hold -hold_margin $hold_margin -verbose
lap repair_hold
lappend slacks {*}[corner_slacks estimated_after_repair]

set repair_lines [list "clock_slew_limit_ns $clock_slew_limit" "clock_pins_over_limit_before [llength $clock_over_before]" \
  "clock_leaf_buffers $leaf_buffers" "clock_pins_moved $leaf_pins_moved" "setup_margin_ns $extracted_setup_margin" \
  "hold_margin_ns $hold_margin"]
foreach line $clock_lines {
  lappend repair_lines "clock_leaf $line"
}
