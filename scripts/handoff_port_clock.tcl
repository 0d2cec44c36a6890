set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set corner $::env(CORNER)
foreach file $::env(CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(DB)
if {![file isfile $::env(SPEF)]} {
  error "no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)

# CLOCKS
# The functional constraints are read on the built tree, without their derates, so that the arrivals
# describe the tree itself at this corner.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# REFERENCE
# The port budgets count from the register whose clock arrives nearest the mean of all registers of its
# clock, as the sign-off's constraint procedures choose it.
foreach clock {clk pclk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend times [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  if {![llength $times]} {
    error "clock $clock reaches no register"
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
  set registers($clock) [llength $times]
}

# PORT REGISTERS
# An input's registers are those that its paths end at, clock gates among them, and an output's those that
# its paths start from. The asynchronous inputs reach only synchronizers and scan_en holds a case value, so
# they are left out. An input that the logic does not read is listed as such.
set groups {
  "event inputs"      in  {ev_valid[*] ev_time[*] ev_code[*] ev_seq[*] ev_sync}
  "ev_ready"          out {ev_ready[*]}
  "trigger outputs"   out {trig_valid[*] trig_fine[*] trig_code[*]}
  "vec_in"            in  {vec_in[*]}
  "vec_out"           out {vec_out[*]}
  "BIST status"       out {mbist_done mbist_fail}
  "APB inputs"        in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  "APB outputs"       out {apb_prdata[*] apb_pready apb_pslverr}
  "scan inputs"       in  {scan_in_*}
  "scan outputs"      out {scan_out_*}
}
set lines {}
set unread {}
foreach {label direction patterns} $groups {
  set ports [get_ports $patterns]
  set by_clock {}
  foreach port $ports {
    set sinks {}
    if {$direction eq "in"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        set clock_pin [clock_pin $inst]
        if {$clock_pin ne ""} {
          lappend sinks $clock_pin
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_cells -quiet -of_objects $pin] ne "" && [get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
    if {![llength $sinks]} {
      lappend unread [get_full_name $port]
      continue
    }
    foreach pin $sinks {
      set clocks [get_property $pin clocks]
      set arrival [get_property $pin arrival_max_rise]
      if {[llength $clocks] != 1 || $arrival eq ""} {
        error "$label: the clock pin [get_full_name $pin] has no single propagated clock"
      }
      set clock [get_name $clocks]
      dict set by_clock $clock ports [get_full_name $port] 1
      dict set by_clock $clock pins [get_full_name $pin] $arrival
    }
  }
  if {![dict size $by_clock]} {
    error "$label: none of [llength $ports] ports reaches a register"
  }
  dict for {clock found} $by_clock {
    set times [dict values [dict get $found pins]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-16s %-5s %5d %5d %8.3f %8.3f %8.3f %+9.3f %+9.3f" $label $clock [dict size [dict get $found ports]] \
      [llength $times] $low $average $high [expr {$low - $mean($clock)}] [expr {$high - $mean($clock)}]]
  }
}

# REPORT
set out [open $::env(OUT) w]
puts $out "corner $corner, [file tail $::env(DB)], parasitics: [file tail $::env(SPEF)], no derates"
foreach clock {clk pclk} {
  puts $out [format "clock %s mean arrival %.3f ns over %d registers" $clock $mean($clock) $registers($clock)]
}
puts $out [format "%-16s %-5s %5s %5s %8s %8s %8s %9s %9s" group clock ports sinks min_ns mean_ns max_ns min-mean max-mean]
puts $out [join $lines \n]
puts $out "ports that reach no register (unread inputs): [expr {[llength $unread] ? [join $unread {, }] : {none}}]"
close $out
