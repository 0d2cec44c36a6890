# ECO ROUND 1: REPAIR OF THE ROUTED BLOCK
# Sourced by flow/eco.tcl between the start and the end of its incremental global route, on the extracted
# parasitics of the routed block. It sets repair_lines, the figures that the stage's report gives.

# USEFUL SKEW
# Clock gates whose registers launch setup misses, while everything that they capture has slack, take their
# clock from a net nearer the root (flow/useful_skew.tcl), on the extracted timing before any repair. The
# moved CLK pins change two clock nets each, which the stage then routes again with the other changed nets.
# Hold out of the moved branches is left to the hold repair below. ECO_USEFUL_SKEW=0 leaves the tree alone.
# On R11's routed database (trial T28, this stage with 7 threads) 19 gates moved by 0.12 to 0.81 ns, the
# setup TNS at slow went from -81.9 to -56.3 ns before any repair, and after the stage the sign-off read
# setup -0.365 ns on 15 endpoints against R11's -0.389 ns on 27, with hold met at every corner.
set useful_skew [expr {[info exists ::env(ECO_USEFUL_SKEW)] ? $::env(ECO_USEFUL_SKEW) : 1}]
if {$useful_skew} {
  source flow/clock_balance.tcl
  source flow/useful_skew.tcl
  set skew_reach [expr {[info exists ::env(ECO_SKEW_REACH_UM)] ? $::env(ECO_SKEW_REACH_UM) : 300}]
  lassign [advance_clock_gates 0.05 0.10 0.05 $skew_reach 8 slow 0.4] skew_moves skew_lines
  set skew_report [open $build/reports/eco_useful_skew.txt w]
  puts $skew_report "clock gates moved up their clock path: $skew_moves (setup margin 0.05 ns, capture margin 0.10 ns, reach $skew_reach um)"
  foreach line $skew_lines {
    puts $skew_report $line
  }
  close $skew_report
  puts "clock gates moved for useful skew: $skew_moves"
  lappend slacks {*}[corner_slacks useful_skew]
} else {
  set skew_moves 0
}
lap useful_skew

# WEAK DRIVERS SEEN ON THE EXTRACTION
# The weak drivers on near-failing paths (see WEAK DRIVERS ON LONG WIRES below) are also read here, on the
# extracted timing before any repair, since the repair's estimate can judge their paths clear.
proc weak_drivers {slack_limit slew_limit wire_limit} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {[dict exists $found $name]} continue
      if {[get_property $pin slew_max] <= $slew_limit} continue
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set net [get_nets -of_objects $pin]
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net getNonDefaultRule] ne "NULL"} continue
      if {[wire_capacitance [get_full_name $net]] <= $wire_limit} continue
      dict set found $name [list [get_full_name $net] $inst]
    }
  }
  return $found
}
proc wire_capacitance {net_name} {
  tee -quiet -variable text [list report_net -digits 5 $net_name]
  if {![regexp -line {^\s*Wire capacitance:\s*([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $text -> low high]} {
    error "report_net gave no wire capacitance for $net_name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
set isolate_slew [expr {[info exists ::env(ECO_ISOLATE_SLEW)] ? $::env(ECO_ISOLATE_SLEW) : 0.5}]
set isolate_wire [expr {[info exists ::env(ECO_ISOLATE_WIRE_PF)] ? $::env(ECO_ISOLATE_WIRE_PF) : 0.03}]
set isolate_slack [expr {[info exists ::env(ECO_ISOLATE_SLACK)] ? $::env(ECO_ISOLATE_SLACK) : 0.3}]
set isolate_before [dict create]
if {[expr {[info exists ::env(ECO_ISOLATE_EXTRACTED)] ? $::env(ECO_ISOLATE_EXTRACTED) : 1}]} {
  dict for {name entry} [weak_drivers $isolate_slack $isolate_slew $isolate_wire] {
    lassign $entry net_name inst
    dict set isolate_before $name [list $net_name [$inst getName]]
  }
}
puts "weak drivers on near-failing paths of the extraction: [dict size $isolate_before]"
lap weak_drivers_extracted

# ELECTRICAL REPAIR
# Nothing repaired slew, capacitance or fanout after the route (R3: 169 slew and 86 capacitance misses at
# sign-off), so the design rules are repaired first, on the extracted parasitics of the nets left alone.
# The repair times the nets that it makes with no wire (EST-0027), so a buffer that it puts on a long wire
# comes out as a buf_1: in T10 calendar 5's A_BIST_MEN was driven by one over 350 um (0.858 ns against the
# SRAM's 0.595). Margins do not mend that: with 20% (trial T13) the repair made more such buffers (history
# bank 0's A_DIN[11] at 0.94 ns), more changed nets crossed the mouth of channel 2, and setup fell to
# -1.272 ns. So the margin stays at 0 (ECO_DESIGN_MARGIN for a trial), and each buffer of the repair is
# sized up below.
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 0}]
tee -variable design_repair [list repair_design -verbose -slew_margin $design_margin -cap_margin $design_margin]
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
# Every buffer that the repair kept is made a buf_4 at least, since its wire was not timed.
set design_buffers_sized 0
set size_design_buffers [expr {[info exists ::env(ECO_SIZE_DESIGN_BUFFERS)] ? $::env(ECO_SIZE_DESIGN_BUFFERS) : 1}]
foreach inst [expr {$size_design_buffers ? [$block getInsts] : {}}] {
  if {[dict exists $cells_before [$inst getName]]} continue
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr design_buffers_sized
  }
}
puts "buffers of repair_design made buf_4: $design_buffers_sized"
lap repair_design

# Setup is repaired by sizing and pin swaps alone. Both moves that rebuild a net's tree from its global
# route failed on this routed block: rebuffering stopped with RSZ-0074 on a net whose guides miss one of
# its pins, and buffer removal crashed in the resizer (signal 11 in stitchTrees). Allowed again in trial
# T12 (ECO_SETUP_BUFFERING=1), rebuffering inserted no buffer: every attempt ended in RSZ-0075
# (makeBufferedNet failed), and the repair reached the same -0.439 ns on its estimates as by sizing.
# ECO_SETUP_REPAIR_TNS and ECO_HOLD_MARGIN bound the repair for a trial on a database whose timing is far
# off. The hold repair takes every failing endpoint in one pass, whatever -max_iterations or
# -max_buffer_percent say, so only a lower margin shortens it.
set repair_tns [expr {[info exists ::env(ECO_SETUP_REPAIR_TNS)] ? $::env(ECO_SETUP_REPAIR_TNS) : 100}]
set setup_buffering [expr {[info exists ::env(ECO_SETUP_BUFFERING)] ? $::env(ECO_SETUP_BUFFERING) : 0}]
set setup_options [list -setup -setup_margin 0.0 -repair_tns $repair_tns -skip_buffer_removal -skip_gate_cloning -verbose]
if {!$setup_buffering} {
  lappend setup_options -skip_buffering
}
repair_timing {*}$setup_options
lap repair_setup

# Hold is repaired with 80 ps to spare, since the changed nets are timed on estimates and sign-off's
# extraction differs from the kit's rules. At 50 ps, trial T27's sign-off read +0.002 ns at fast on a scan
# hop (u_regfile.output_word_held[7][7] to output 5's overflow counter, SCD), an endpoint that the stage
# had read above its margin and left alone.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.08}]
repair_timing -hold -hold_margin $hold_margin -verbose
lap repair_hold
lappend slacks {*}[corner_slacks estimated_after_repair]

# WEAK DRIVERS ON LONG WIRES
# Sizing cannot speed up a gate that has no stronger twin (nand3b_1, o21ai_1) or that stands at the near
# end of a long wire while the repair's wire buffer stands at the far end: in T10 the worst path (-0.630
# ns, calendar 6's BIST compare) ran through a nand3b_1 at the mouth of channel 3 that drove 224 um of wire
# to a buf_8 inside the channel (78 fF, slew 1.1 ns, 0.93 ns of delay), and an o21ai_1 that drove 71 fF.
# The resizer's own rebuffering fails on this routed block (RSZ-0075, trial T12). So on every path that
# comes near missing setup after the repair, a driver whose output slew is over ECO_ISOLATE_SLEW ns and whose
# net has more than ECO_ISOLATE_WIRE_PF of wire gets a buf_4 beside it, which then drives the wire.
# The repair times the nets that it changed with no wire (EST-0027), so its estimate runs ahead of the
# extraction (T10: -0.439 ns estimated, -0.630 extracted, 7 failing endpoints against 84); paths within
# ECO_ISOLATE_SLACK ns of failing on the estimate are taken (trial T14 took 9 drivers at 0).
# The timer keeps a net's extracted parasitics on its driver pin, so the timing of an isolated net is not
# read until the extraction at the end of this stage; the buffers go in after the hold repair for that
# reason, and the extraction then checks setup and hold again.
set isolate_drivers [weak_drivers $isolate_slack $isolate_slew $isolate_wire]
set isolate_estimated [dict size $isolate_drivers]
# Drivers found on the extracted timing before the repair join them, where their pin still drives the net
# it drove then: in T28 calendar 7's BIST compare into u_mbist.fail_mask[7] kept an o21ai_1 on 76 fF
# (0.78 ns slew) and a nand3_1 and a nor4_1 at 0.56 and 0.64 ns, since the estimate after the repair
# judged that path clear, and it was the worst at sign-off (-0.365 ns).
set isolate_extracted 0
dict for {name entry} $isolate_before {
  if {[dict exists $isolate_drivers $name]} continue
  lassign $entry net_name inst_name
  set inst [$block findInst $inst_name]
  set pin [sta::find_pin $name]
  if {$inst eq "NULL" || $pin eq "NULL" || $pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne $net_name} continue
  # A driver that the repair sized up out of the slew limit is left alone.
  if {[get_property $pin slew_max] <= $isolate_slew} continue
  dict set isolate_drivers $name [list $net_name $inst]
  incr isolate_extracted
}
puts "weak drivers on near-failing paths: $isolate_estimated on the estimate, $isolate_extracted more from the extraction before the repair"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set isolated 0
dict for {pin entry} $isolate_drivers {
  lassign $entry net_name inst
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [list $x $y] \
    -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated
  puts "isolated $pin ($net_name) with a buf_4 at ([format %.1f $x], [format %.1f $y])"
  incr isolated
}
puts "weak drivers isolated on failing paths: $isolated"

# SRAM OUTPUTS
# An SRAM data output may drive 64 fF (its Liberty view's limit). The repair did not buffer those nets
# that it judged within the limit on the extraction before the ECO, and the changed loads and their reroute
# then took seven over it (T10: history bank 0's A_DOUT[30] at 79.8 fF; T13 and T14 with margins: three).
# Every SRAM output whose net has more than ECO_SRAM_OUTPUT_PF (80% of the limit) gets a buf_4 at the
# macro's edge beside the pin, so that the pin drives a short stub.
proc total_capacitance {net_name} {
  tee -quiet -variable text [list report_net -digits 5 $net_name]
  if {![regexp -line {^\s*Total capacitance:\s*([0-9.eE+-]+)(?:-([0-9.eE+-]+))?} $text -> low high]} {
    error "report_net gave no total capacitance for $net_name"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}
set sram_output_limit [expr {[info exists ::env(ECO_SRAM_OUTPUT_PF)] ? $::env(ECO_SRAM_OUTPUT_PF) : 0.0512}]
set sram_outputs_buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    if {[total_capacitance $net_name] <= $sram_output_limit} continue
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] ? [$outline yMin] - 2000 : [$outline yMax] + 2000) / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [list $x $y] \
      -buffer_name eco_sram_out_$sram_outputs_buffered -net_name eco_sram_out_net_$sram_outputs_buffered
    puts "SRAM output [$inst getName]/[[$iterm getMTerm] getName] ($net_name) buffered at ([format %.1f $x], [format %.1f $y])"
    incr sram_outputs_buffered
  }
}
puts "SRAM outputs buffered: $sram_outputs_buffered"
lap isolate_drivers

set repair_lines {}
foreach line $design_repair_lines {
  lappend repair_lines "repair_design $line"
}
lappend repair_lines "setup_repair_tns_percent $repair_tns" "design_margin_percent $design_margin" \
  "setup_buffering $setup_buffering" "clock_gates_moved $skew_moves" "drivers_isolated $isolated" \
  "drivers_isolated_from_extraction $isolate_extracted" "design_buffers_made_buf_4 $design_buffers_sized" \
  "sram_outputs_buffered $sram_outputs_buffered" "hold_margin_ns $hold_margin"
