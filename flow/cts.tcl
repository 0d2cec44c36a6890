set corners {slow fast}
source flow/kit.tcl
source flow/corners.tcl

read_db $build/7_place.odb
read_constraints func
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# CALENDAR COLUMN
# Timing repair in placement adds and moves cells after the column's last check there.
source flow/column.tcl
column_regions
puts "cells moved out of the calendar column: [clear_column_crossings 16]"
puts "tie cells moved beside their loads: [place_ties_at_loads]"
lassign [split_column_nets sg13g2_buf_4] split_nets split_buffers
puts "nets split at the calendar channels' mouths: $split_nets, with $split_buffers buffers"
estimate_parasitics -placement

# SRAM CLOCK PINS
# Built with the registers, the tree gave calendars 3 and 4 their clock up to 0.7 ns after the earliest of
# their read registers, and the read path from A_DOUT missed by 0.47 ns. The SRAMs' clock pins are taken
# off the clock before the tree is built and hung on the register tree afterwards, beside their own read
# registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $inst $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# The kit's Liberty allows a fanout of 8, which binds the tree too, so a leaf cluster holds 8 sinks at most.
# Tree buffers may land over the calendar column and are legalized into its channels afterwards. Kept off
# the macros, the last level fed the channel registers over wires of up to 1 mm, 0.5 ns late.
# With CLOCK_TRUNK=1 the trunk of clk is laid from the floorplan first (flow/clock_trunk.tcl), and the tree
# builder lays trees only below its taps and the clock gates, and on pclk and its gate, which are listed.
set cts_flags {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 250 -no_obstruction_aware -repair_clock_nets -apply_ndr none}
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source flow/clock_trunk.tcl
  set trunk_step [expr {[info exists ::env(CLOCK_TRUNK_STEP)] ? $::env(CLOCK_TRUNK_STEP) : 450}]
  set leaf_nets [build_clock_trunk clk [expr {[info exists ::env(CLOCK_TAP_SINKS)] ? $::env(CLOCK_TAP_SINKS) : 760}]]
  set pclk_net [[$block findBTerm pclk] getNet]
  lappend leaf_nets $pclk_net
  foreach iterm [$pclk_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
  clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets {$net getName}] " "] {*}$cts_flags
} else {
  clock_tree_synthesis {*}$cts_flags
}
report_cts -out_file $build/reports/cts_tree.txt

# Each SRAM takes its clock from a buffer of its own, driven by the lowest ungated net above its read
# registers that has room for one more load, so that it is clocked a little before them.
proc read_register_cells {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [[$load getInst] getMaster]
    if {[string match sg13g2_*df* [$cell getName]]} {
      lappend found [$load getInst]
    } elseif {[string match sg13g2_buf_* [$cell getName]]} {
      lappend found {*}[read_register_cells [[[$load getInst] getFirstOutput] getNet]]
    }
  }
  return $found
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set leaves [dict create]
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach register [read_register_cells [$iterm getNet]] {
        dict incr leaves [[[$register findITerm CLK] getNet] getName]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "no read registers found behind [$inst getName]"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]

  # Nets from the read registers up to the root, each marked gated when a clock gate lies above it.
  set chain [list $leaf]
  set net $leaf
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$inst getName] runs through $master [$driver getName]"
    }
    lappend chain $net
  }
  set gated 0
  set ungated {}
  foreach net [lreverse $chain] {
    set driver [clock_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
      set gated 1
    }
    if {!$gated} {
      lappend ungated $net
    }
  }
  set source ""
  foreach net [lreverse $ungated] {
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$net ne $leaf && $loads < 8} {
      set source $net
      break
    }
  }
  if {$source eq ""} {
    error "no ungated clock net with room above the read registers of [$inst getName]"
  }

  set name "clkbuf_sram_$sram_buffers"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set branch [odb::dbNet_create $block "clknet_sram_$sram_buffers"]
  incr sram_buffers
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  foreach entry $sram_clock_pins {
    lassign $entry macro iterm
    if {$macro eq $inst} {
      $iterm connect $branch
    }
  }
  set pin [[$inst findITerm A_CLK] getBBox]
  $buffer setLocation [expr {[$pin xMin] - [$macro_buffer getWidth] / 2}] [expr {[$pin yMin] < ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 ? [[$inst getBBox] yMin] - [$macro_buffer getHeight] - 6000 : [[$inst getBBox] yMax] + 6000}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clock from [$source getName] through $name"
}

# TREE BUFFERS IN THE CALENDAR COLUMN
# The tree is built over the macros, and a buffer left over a pair of calendars would be legalized into
# whichever channel is nearer, often not its sinks' one, so that its nets cross the macros. A buffer whose
# sinks lie in one channel (or in the band under the column) goes into that channel; one whose sinks lie
# in several goes just west of the column, from where each channel is reached through its mouth.
set dbu [$block getDbUnitsPerMicron]

set moved_in 0
set moved_west 0
set margin [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $column_x0} continue
  set targets {}
  set sum_y 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set region [region_of $px $py]
    if {$region ni $targets} {
      lappend targets $region
    }
    set sum_y [expr {$sum_y + $py}]
    incr count
  }
  if {$count == 0} continue
  if {[llength $targets] == 1 && [lindex $targets 0] ne "west"} {
    lassign [lindex $column_regions [lindex $targets 0]] y0 y1
    set new_y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
    if {$new_y != $y} {
      $inst setLocation [$box xMin] [expr {$new_y - [$box getDY] / 2}]
      incr moved_in
    }
  } else {
    $inst setLocation [expr {$column_x0 - $margin - [$box getDX]}] [expr {round($sum_y / $count) - [$box getDY] / 2}]
    incr moved_west
  }
}
puts "tree buffers moved into their sinks' channel: $moved_in, west of the column: $moved_west"
source flow/column_clock.tcl
lassign [limit_clock_fanout sg13g2_buf_16 8] wide_nets fanout_buffers
puts "tree nets over a fanout of 8: $wide_nets, given $fanout_buffers buffers"
lassign [split_column_clock_nets sg13g2_buf_16] split_nets split_buffers
puts "tree nets split at the calendar channels' mouths: $split_nets, with $split_buffers buffers"

estimate_parasitics -placement
detailed_placement

# GATES AND BALANCE
# The tree builder's own balance is lost to the column's splits, the fanout limit and the SRAM buffers,
# and R3's clock gates drove their branches over long wires, so that the channels' gated registers were
# clocked up to 2.7 ns after the history banks. The gates are driven first, then every tree net's loads
# are padded to its latest, at slow, in rounds that measure the pad step again.
source flow/clock_balance.tcl
lassign [drive_clock_gates sg13g2_buf_8] moved buffered
puts "clock gates moved to their branch head: $moved, given a driver: $buffered"
detailed_placement
read_clocked_constraints
set pad_step 0.16
foreach round {1 2 3} {
  estimate_parasitics -placement
  set added [balance_clock clk slow $pad_step sg13g2_buf_4]
  puts "clock balance round $round: $added pad buffers at a step of [format %.3f $pad_step] ns"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
  set pad_step [pad_step slow]
}
estimate_parasitics -placement
report_clock_branches $build/reports/cts_branches_balanced.txt {slow fast} 0.5

# TIMING REPAIR
# Port budgets move with the tree, so the constraints are read again on the propagated clocks. Setup
# repair is limited to the worst tenth of the failing endpoints, since the rest only cost run time. Hold
# is repaired with 50 ps to spare, since 30 ps left nothing once extracted.
read_clocked_constraints
estimate_parasitics -placement
# The setup repair can string dozens of rebuffer cells (buf_1) one after another on a path and then fail
# on it: with the floorplan trunk (trial T24) its worst path ran through a chain of 45 of them. With
# REBUFFER_CHAIN_MIN set above 0, chains of that many or more are taken out again and the setup repair runs
# once more, ahead of the hold repair (trial T26: -0.771 to -0.378 ns at the stage's end). Off by default.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
    if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} continue
    set chain [list [$inst getName]]
    set cell $inst
    while 1 {
      set loads {}
      foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      set cell [lindex $loads 0]
      lappend chain [$cell getName]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}
proc remove_rebuffer_chains {} {
  if {![info exists ::env(REBUFFER_CHAIN_MIN)] || $::env(REBUFFER_CHAIN_MIN) <= 0} {
    return 0
  }
  set names [rebuffer_chains $::env(REBUFFER_CHAIN_MIN)]
  if {[llength $names]} {
    remove_buffers {*}$names
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 10
  }
  puts "rebuffer chain cells taken out: [llength $names]"
  return [llength $names]
}

repair_timing -setup -setup_margin 0.0 -repair_tns 10 -verbose
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -verbose
repair_design

# COLUMN RULES AFTER REPAIR
# Legalization puts some cells from the column's west edge a few microns into a channel, so the rules
# run a second time on the legal placement. What the first round's moves cost is repaired in between
# (setup -0.826 ns and hold -0.586 ns at slow without it).
foreach pass {1 2} {
  puts "cells moved out of the calendar column after repair, pass $pass: [clear_column_crossings 16]"
  puts "tie cells moved beside their loads: [place_ties_at_loads]"
  lassign [split_column_nets sg13g2_buf_4] split_nets split_buffers
  puts "nets split after repair: $split_nets"
  lassign [limit_clock_fanout sg13g2_buf_16 8] wide_nets fanout_buffers
  puts "tree nets over a fanout of 8 after repair: $wide_nets"
  lassign [split_column_clock_nets sg13g2_buf_16] split_nets split_buffers
  puts "tree nets split after repair: $split_nets, with $split_buffers buffers"
  estimate_parasitics -placement
  detailed_placement
  if {$pass == 1} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 10
    remove_rebuffer_chains
    repair_timing -hold -hold_margin 0.05
  }
}

# The column's second pass can add tree buffers, so the tree is balanced once more before it is judged.
estimate_parasitics -placement
puts "clock balance after repair: [balance_clock clk slow $pad_step sg13g2_buf_4] pad buffers"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
if {[report_clock_branches $build/reports/cts_branches.txt {slow fast} 0.5]} {
  error "port registers' clock arrivals spread further than 0.5 ns from the mean; see cts_branches.txt"
}

# CLOCK TRUNKS
# The nets from each clock port through the second buffer level get twice the minimum width and spacing
# on Metal2 to Metal5. The tree builder's own rule only doubles the spacing.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunk {}
foreach port {clk pclk} {
  set level [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth <= 2} {incr depth} {
    set next {}
    foreach net $level {
      lappend trunk $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} continue
        lappend next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    set level $next
  }
}
# A trunk laid from the floorplan gets the rule on every one of its nets.
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  foreach net [$block getNets] {
    if {[string match clktrunk_* [$net getName]] && $net ni $trunk} {
      lappend trunk $net
    }
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets"

# REPORTS
report_corners $build/reports/cts_timing.txt "clock tree, placement parasitics"

# Each SRAM's clock arrival against the read registers that its data outputs reach through buffers.
proc read_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [[$load getInst] getMaster]
    if {[string match sg13g2_*df* [$cell getName]]} {
      lappend found "[[$load getInst] getName]/CLK"
    } elseif {[string match sg13g2_buf_* [$cell getName]]} {
      lappend found {*}[read_registers [[[$load getInst] getFirstOutput] getNet]]
    }
  }
  return $found
}

set out [open $build/reports/cts_sram_clock.txt w]
puts $out [format "%-40s %-6s %9s %9s %9s %9s %9s" macro corner macro_ns reg_min_ns reg_mean_ns reg_max_ns registers]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[read_registers [$iterm getNet]]
    }
  }
  if {![llength $registers]} {
    error "no read registers found behind [$inst getName]"
  }
  foreach corner $corners {
    set arrivals {}
    foreach pin $registers {
      lappend arrivals [clock_arrival $pin $corner]
    }
    set macro [clock_arrival "[$inst getName]/A_CLK" $corner]
    puts $out [format "%-40s %-6s %9.3f %9.3f %9.3f %9.3f %9d" [$inst getName] $corner $macro \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals] [llength $registers]]
  }
}
close $out

write_db $build/8_cts.odb
