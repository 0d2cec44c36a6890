set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corner $::env(CORNER)
foreach file $::env(CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# MASTERS
# Fill and decap cells have no signal pin and are not counted as cells.
set blocks {}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[$master isBlock]} {
      dict set blocks [$master getName] 1
    } elseif {!$signals} {
      dict set physical [$master getName] 1
    }
  }
}

# UTILIZATION
set cells 0.0
set macros 0.0
set counted 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
  } elseif {[dict exists $physical [$master getName]]} {
    incr fill
  } else {
    incr counted
    set cells [expr {$cells + [area $master]}]
  }
}
set box [$block getCoreArea]
set core [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
if {$core <= 0 || $counted == 0} {
  error "$::env(DB) has no core area or no cells"
}

# PARASITICS
# A routed database is timed only with its extracted parasitics. An unrouted one, such as the tree
# before routing, takes placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {$routed} {
  error "$::env(DB) is routed, so its parasitics must be given in SPEF"
} else {
  set ::rc_corner $corner
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CLOCKS
# The functional constraints are read on the built tree. Their derates are taken off, so that the
# arrivals describe the tree itself at this corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS
# Every register and macro clock pin is a sink. Each SRAM has two clock pins, the functional one and the
# BIST one, and both are on the tree. The clock gates pass the clock on, and all_registers leaves them out.
set sinks [all_registers -clock_pins]
foreach name [dict keys $blocks] {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $name" *]] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set macro [dict exists $blocks $cell]
  foreach clock $clocks {
    dict lappend arrivals [get_property $clock name] [list $arrival [get_full_name $pin] $macro]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins have no propagated clock: [lrange $unclocked 0 4]"
}

# REPORT
set out [open $::env(OUT) w]
puts $out "corner $corner, [file tail $::env(DB)], parasitics: $parasitics, no derates"
puts $out [format "utilization_pct %.2f (cells %.0f um2 and macros %.0f um2 over the core's %.0f um2)" \
  [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $core]
puts $out [format "utilization_without_macros_pct %.2f (cells over the core less the macros, %.0f um2)" \
  [expr {100.0 * $cells / ($core - $macros)}] [expr {$core - $macros}]]
puts $out "cells $counted, fill and decap $fill"
set unbuilt {}
foreach clock {clk pclk} {
  if {![dict exists $arrivals $clock]} {
    close $out
    error "clock $clock reaches no register"
  }
  set buffers 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {!$buffers} {
    puts $out "clock $clock has no tree: its port drives no buffer"
    lappend unbuilt $clock
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap entry $sorted {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set macro_times {}
  foreach entry $sorted {
    if {[lindex $entry 2]} {
      lappend macro_times [lindex $entry 0]
    }
  }
  puts $out [format "clock %s sinks %d macro_pins %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
    $clock [llength $sorted] [llength $macro_times] $earliest $mean $latest [expr {$latest - $earliest}]]
  puts $out [format "  earliest %.3f %s" $earliest $earliest_pin]
  puts $out [format "  latest   %.3f %s" $latest $latest_pin]
  if {[llength $macro_times]} {
    puts $out [format "  macro pins %.3f to %.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
}
close $out
if {[llength $unbuilt]} {
  error "no clock tree for $unbuilt, so skew and insertion delay are not measured"
}

# BRANCHES
# Arrivals of clk by column region, gated, free and SRAM, with the registers on port paths against the
# mean of all registers. The SRAM clock pins are balanced to arrive early by design.
source flow/column.tcl
source flow/clock_balance.tcl
column_regions
proc clock_arrival {pin corner} {
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} {
    error "no pin $pin"
  }
  return [get_property $found arrival_max_rise]
}
set branches "[file rootname $::env(OUT)]_branches.txt"
report_clock_branches $branches [list $corner] 0.5
set out [open $::env(OUT) a]
puts $out "sram_clock_advance_ns $::sram_clock_advance"
puts -nonewline $out [read [set in [open $branches]]]
close $in
close $out
