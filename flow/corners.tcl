# Reads the functional constraints on a built tree. Clocks are propagated, and the port budgets count from
# the registers' mean clock arrival at each corner. Scan enable is left free, as in placement, so that the
# shift paths are timed and repaired for hold.
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0.0 -clock clk [get_ports scan_en]
  # Scan enable is held constant in every sign-off mode, so its own hold against the propagated tree is
  # no real check, and repairing it would string hold buffers down the whole enable tree.
  set_false_path -hold -from [get_ports scan_en]
}

# The latest rising clock arrival at a pin, in ns, at one corner.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set latest ""
  set found [sta::find_pin $pin]
  if {$found eq "NULL" || $found eq ""} {
    error "no pin $pin"
  }
  foreach vertex [$found vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne $corner} continue
      set arrival [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# Writes setup and hold slack, skew and insertion delay at each corner, with the worst endpoints.
proc report_corners {file title} {
  set out [open $file w]
  puts $out $title
  foreach corner [get_scenes *] {
    set scene [sta::find_scene $corner]
    puts $out [format "\n%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  close $out

  foreach corner [get_scenes *] {
    report_clock_latency -scenes $corner -digits 3 >> $file
    report_clock_skew -setup -scenes $corner -digits 3 >> $file
    report_clock_skew -hold -scenes $corner -digits 3 >> $file
    report_checks -path_delay max -scenes $corner -format end -group_path_count 10 -digits 3 >> $file
    report_checks -path_delay min -scenes $corner -format end -group_path_count 10 -digits 3 >> $file
  }
}

# Reads one extracted SPEF at every loaded corner with its capacitance factor from flow/rc.tcl, as sign-off
# times its corners: a copy for each corner states the factor in its C_UNIT line.
proc read_corner_spef {spef} {
  foreach corner $::corners {
    set copy [file rootname $spef]_$corner.spef
    set factor [dict get $::rc_scale $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $copy} found] || $found != 1} {
      error "$copy does not state C_UNIT $factor PF"
    }
    read_spef -corner $corner $copy
  }
}

# Worst and total setup and hold slack at each loaded corner, one line each, as the stage reports give them.
proc corner_slacks {stage} {
  global corners
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner $stage \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts [join $lines "\n"]
  return $lines
}
