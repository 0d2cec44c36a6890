# USEFUL SKEW AT CLOCK GATES
# The tree balances every gated branch to the registers' mean arrival, so a clock gate's registers get their
# clock through the pads and delay buffers that the balancing put ahead of the gate. Where those registers
# launch paths that miss setup while every path that they and the gate capture has slack to spare, the gate
# is moved up its own clock path: its CLK pin is connected to a net nearer the root, ahead of some of those
# buffers, so that its registers launch earlier. R11's worst path shows the case: u_regfile.cfg_dead[1],
# behind u_regfile.u_dead_gate, launched 3.63 ns after the edge and missed port 1's last_expired by 0.389 ns,
# captured at 3.24 ns; the gate's clock ran through clkpad_341, delaybuf_84_clk, delaybuf_85_clk and
# clkbuf_leaf_4_clk after delaybuf_86_clk.
#
# A move changes only the gate's own branch: paths into its registers and into its GATE pin lose the
# advance, paths out of them gain it, and hold out of them loses it (the hold repair that follows mends
# that). The advance is the smallest tap that covers the worst launched miss plus the setup margin, or the
# largest that the captured slack allows, and no tap is taken that lies farther than the reach from the gate
# or whose driver would exceed the fanout limit.

# Cells whose output is their single input, buffered or inverted: the tree's own cells.
proc skew_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc skew_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc skew_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc skew_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The registers (and any other sinks) that the gate's output reaches through buffers.
proc skew_branch_sinks {gate} {
  set sinks {}
  set nets [list [[skew_output_iterm $gate] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[skew_is_buffer $inst]} {
        lappend nets [[skew_output_iterm $inst] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc skew_pin_slack {pin_name kind} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set slack [get_property $pin $kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  # OpenSTA gives pin slack in the user's time unit (ns here).
  return $slack
}

proc skew_min {values} {
  set low ""
  foreach value $values {
    if {$value eq ""} continue
    if {$low eq "" || $value < $low} {
      set low $value
    }
  }
  return $low
}

# Finds and applies the moves. Returns one report line per gate considered.
proc advance_clock_gates {setup_margin capture_margin min_advance reach_um max_fanout corner port_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set moves {}
  # Port registers must stay within the sign-off's 0.5 ns of the registers' mean arrival (flow/clock_balance.tcl
  # names them as the tree stage does): a gate over any of them moves no further than keeps each within
  # port_limit ns of that mean.
  set ports [port_registers]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![register_cell $inst]} continue
    set clk_iterm [$inst findITerm CLK]
    if {$clk_iterm eq "NULL" || [$clk_iterm getNet] eq "NULL"} continue
    set arrival [clock_arrival [skew_pin_name $clk_iterm] $corner]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  lappend lines [format "registers' mean clock arrival at %s: %.3f ns over %d registers; port registers kept within %.2f ns of it" \
    $corner $mean $count $port_limit]
  foreach gate [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_\d+$} [[$gate getMaster] getName]]} continue
    set sinks [skew_branch_sinks $gate]
    set launched {}
    set captured {}
    foreach sink $sinks {
      foreach iterm [$sink getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mterm_name [[$iterm getMTerm] getName]
        if {$mterm_name eq "CLK"} continue
        if {[$iterm isOutputSignal]} {
          lappend launched [skew_pin_slack [skew_pin_name $iterm] slack_max]
        } elseif {[$iterm isInputSignal]} {
          lappend captured [skew_pin_slack [skew_pin_name $iterm] slack_max]
        }
      }
    }
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend captured [skew_pin_slack [skew_pin_name $iterm] slack_max]
      }
    }
    set launched_worst [skew_min $launched]
    if {$launched_worst eq "" || $launched_worst >= 0} continue
    set captured_worst [skew_min $captured]
    if {$captured_worst eq ""} {
      set captured_worst 1e9
    }
    set need [expr {-$launched_worst + $setup_margin}]
    set allowed [expr {$captured_worst - $capture_margin}]
    foreach sink $sinks {
      if {![dict exists $ports [$sink getName]]} continue
      set arrival [clock_arrival [skew_pin_name [$sink findITerm CLK]] $corner]
      set allowed [expr {min($allowed, $arrival - $mean + $port_limit)}]
    }
    set line [format "%s: %d sinks, launched %.3f ns, captured %.3f ns, need %.3f, allowed %.3f" \
      [$gate getName] [llength $sinks] $launched_worst $captured_worst $need $allowed]
    if {$allowed < $min_advance} {
      lappend lines "$line; no room"
      continue
    }

    # Taps up the gate's clock path: the input net of each buffer ahead of the gate.
    set clk_iterm [$gate findITerm CLK]
    set gate_arrival [clock_arrival [skew_pin_name $clk_iterm] $corner]
    set gx [lindex [$gate getLocation] 0]
    set gy [lindex [$gate getLocation] 1]
    set net [$clk_iterm getNet]
    set taps {}
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver_iterm [$net getFirstOutput]
      if {$driver_iterm eq "NULL"} break
      set driver [$driver_iterm getInst]
      # Only a non-inverting buffer may be stepped over, so that the gate keeps the clock's polarity.
      if {![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} break
      set driver_input [skew_input_iterm $driver]
      set up_net [$driver_input getNet]
      # A net driven from the clock port itself is the root, which takes no tap.
      set up_driver_iterm [$up_net getFirstOutput]
      if {$up_driver_iterm eq "NULL"} break
      set up_driver [$up_driver_iterm getInst]
      set advance [expr {$gate_arrival - [clock_arrival [skew_pin_name $driver_input] $corner]}]
      set ux [lindex [$up_driver getLocation] 0]
      set uy [lindex [$up_driver getLocation] 1]
      set distance [expr {(abs($ux - $gx) + abs($uy - $gy)) / double($dbu)}]
      set fanout 0
      foreach iterm [$up_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr fanout
        }
      }
      lappend taps [list $up_net $advance $distance $fanout]
      set net $up_net
    }

    set chosen ""
    foreach tap $taps {
      lassign $tap tap_net advance distance fanout
      if {$advance > $allowed || $distance > $reach_um || $fanout + 1 > $max_fanout} continue
      if {$chosen eq "" || [lindex $chosen 1] < $need} {
        set chosen $tap
      }
      if {$advance >= $need} break
    }
    if {$chosen eq "" || [lindex $chosen 1] < $min_advance} {
      lappend lines "$line; no tap within reach"
      continue
    }
    lassign $chosen tap_net advance distance fanout
    lappend moves [list $clk_iterm $tap_net]
    lappend lines [format "%s; CLK moved from %s to %s, %.3f ns earlier at %s, %.0f um from its driver" \
      $line [[$clk_iterm getNet] getName] [$tap_net getName] $advance $corner $distance]
  }
  set old_nets {}
  foreach move $moves {
    lassign $move clk_iterm tap_net
    lappend old_nets [$clk_iterm getNet]
    $clk_iterm disconnect
    $clk_iterm connect $tap_net
  }
  # A gate that was the only load of its old net leaves that net, and the pads that fed only it, driving
  # nothing; the router refuses such a net (DRT-0222, pin not visited by any guide). The dead buffers and
  # their nets are taken out, up the chain while a net is left without loads.
  set removed {}
  foreach net $old_nets {
    while {1} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} break
      set driver_iterm [$net getFirstOutput]
      if {$driver_iterm eq "NULL"} break
      set driver [$driver_iterm getInst]
      if {![skew_is_buffer $driver]} break
      set up_net [[skew_input_iterm $driver] getNet]
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $up_net
    }
  }
  lappend lines "buffers left without loads and taken out: [llength $removed] [lsort $removed]"
  return [list [llength $moves] $lines]
}
