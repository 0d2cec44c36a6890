# CLOCK TREE WALK
# A tree pin is an input pin on a clock net. Buffers, inverters and clock gates pass the clock on through
# their output, and every other cell ends it (registers, the SRAMs' clock pins).
proc clock_passes {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

# The net that a passing cell drives, or an empty string for one whose output is open.
proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival in the subtree below a tree pin at one corner, with every sink on the way stored in
# ::clock_sinks as pin, corner and arrival.
proc subtree_latest {iterm corner} {
  set inst [$iterm getInst]
  if {![clock_passes $inst]} {
    set arrival [clock_arrival [pin_name $iterm] $corner]
    if {$arrival eq ""} {
      return ""
    }
    lappend ::clock_sinks [list $iterm $arrival]
    return $arrival
  }
  set latest ""
  set net [output_net $inst]
  if {$net eq ""} {
    return ""
  }
  foreach load [tree_loads $net] {
    set arrival [subtree_latest $load $corner]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# SRAM CLOCK ADVANCE
# The SRAM holds its address and data 0.85 ns after its clock at slow (0.34 ns at fast) and sets them up
# 0.7 ns ahead of it, and its read data binds. Its clock pins are balanced to arrive this much before the
# registers, which moves the hold that the input paths would need buffers for onto the clock, and gives the
# read path the same time.
set ::sram_clock_advance 0.5

# DELAY PADDING
# Each tree net's loads are brought to the latest of them: a load whose subtree ends more than half a pad
# step earlier gets a chain of pad buffers at its input. Nets are balanced from the leaves up, so that a
# parent sees its children's latest arrival after their own padding. Only delay is added, so the arrival
# that sets the insertion delay is never moved.
proc pad_load {iterm count master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    while {[$block findInst "clkpad_$::clock_pads"] ne "NULL"} {
      incr ::clock_pads
    }
    set buffer [odb::dbInst_create $block $master "clkpad_$::clock_pads"]
    set output [odb::dbNet_create $block "clknet_pad_$::clock_pads"]
    $output setSigType CLOCK
    incr ::clock_pads
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

proc balance_net {net corner step} {
  set loads {}
  set latest ""
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[clock_passes $inst]} {
      set output [output_net $inst]
      if {$output eq ""} continue
      set arrival [balance_net $output $corner $step]
    } else {
      set arrival [clock_arrival [pin_name $iterm] $corner]
      if {$arrival ne "" && [[$inst getMaster] isBlock]} {
        set arrival [expr {$arrival + $::sram_clock_advance}]
      }
    }
    if {$arrival eq ""} continue
    lappend loads [list $iterm $arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  foreach load $loads {
    lassign $load iterm arrival
    set count [expr {int(($latest - $arrival) / $step + 0.25)}]
    if {$count > 0} {
      lappend ::clock_pad_plan [list $iterm $count]
    }
  }
  return $latest
}

# One padding round on the clock of a port, at one corner. The whole tree is timed before any pad goes in,
# since each edit would time it again. Returns the pad buffers added.
proc balance_clock {port corner step master_name} {
  if {![info exists ::clock_pads]} {
    set ::clock_pads 0
  }
  set ::clock_pad_plan {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  balance_net $net $corner $step
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach entry $::clock_pad_plan {
    lassign $entry iterm count
    pad_load $iterm $count $master
    incr added $count
  }
  return $added
}

# Mean delay of the pad buffers at one corner, from each one's input and output arrival.
proc pad_step {corner} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkpad_* [$inst getName]]} continue
    set in [clock_arrival "[$inst getName]/A" $corner]
    set out [clock_arrival "[$inst getName]/X" $corner]
    if {$in eq "" || $out eq ""} continue
    set total [expr {$total + $out - $in}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# GATE DRIVERS
# A clock gate cell comes in one size, and left to drive its branch's root over a long wire it took 0.9 ns
# with a 1.26 ns slew (R3). Each gate moves to the head of its branch, beside the first buffer, and a gate
# that drives sinks itself gets a buffer beside it that takes them over.
proc drive_clock_gates {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set moved 0
  set buffered 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads [tree_loads $gclk]
    if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set box [[[lindex $loads 0] getInst] getBBox]
      $gate setLocation [expr {[$box xMin] - [[$gate getMaster] getWidth]}] [$box yMin]
      incr moved
      continue
    }
    set name "clkbuf_gate_$buffered"
    while {[$block findInst $name] ne "NULL"} {
      set name "clkbuf_gate_[incr buffered]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "clknet_gate_$buffered"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm X] connect $output
    set box [$gate getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  return [list $moved $buffered]
}

# BRANCH REPORT
# Arrivals per branch at each corner, a branch being the sinks of one column region, split into gated,
# free and SRAM clock pins. Registers on port paths are held against the mean of every register, as
# sign-off holds them, and the flow stops when one lies further off than limit_ns.
proc register_cell {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Registers that a data port reaches, or is reached from, through logic alone.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en mbist_en} || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen "f [$net getName]"]} continue
    dict set seen "f [$net getName]" 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[register_cell $inst]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen "b [$net getName]"]} continue
    dict set seen "b [$net getName]" 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[register_cell $inst]} {
        dict set found [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

proc report_clock_branches {file corners limit_ns} {
  set block [ord::get_db_block]
  set ports [port_registers]
  set out [open $file w]
  set failed 0
  foreach corner $corners {
    set ::clock_sinks {}
    foreach iterm [tree_loads [[$block findBTerm clk] getNet]] {
      subtree_latest $iterm $corner
    }
    set branches [dict create]
    set registers {}
    set port_arrivals {}
    foreach sink $::clock_sinks {
      lassign $sink iterm arrival
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        set kind sram
        set box [$iterm getBBox]
      } else {
        set kind free
        set net [$iterm getNet]
        while {$net ne "NULL"} {
          set source NULL
          foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
              set source [$candidate getInst]
            }
          }
          if {$source eq "NULL"} break
          if {[string match sg13g2_slgcp_* [[$source getMaster] getName]]} {
            set kind gated
            break
          }
          set net [[$source findITerm A] getNet]
        }
        lappend registers $arrival
        if {[dict exists $ports [$inst getName]]} {
          lappend port_arrivals [list [$inst getName] $arrival]
        }
      }
      dict lappend branches "[center_region $box] $kind" $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out [format "\n%s: %d sinks, registers' mean arrival %.3f ns" $corner [llength $::clock_sinks] $mean]
    puts $out [format "%-14s %6s %9s %9s %9s %9s" branch sinks min_ns mean_ns max_ns spread_ns]
    foreach key [lsort [dict keys $branches]] {
      set values [dict get $branches $key]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f" [join $key _] [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
    set worst ""
    set over 0
    foreach entry $port_arrivals {
      lassign $entry name arrival
      set off [expr {abs($arrival - $mean)}]
      if {$worst eq "" || $off > [lindex $worst 1]} {
        set worst [list $name $off $arrival]
      }
      if {$off > $limit_ns} {
        incr over
      }
    }
    puts $out [format "port registers: %d, %d further than %.2f ns from the mean, worst %.3f ns off (%.3f ns at %s)" \
      [llength $port_arrivals] $over $limit_ns [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
    if {$over} {
      set failed 1
    }
  }
  close $out
  puts [read [set in [open $file]]]
  close $in
  return $failed
}
