set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set handoff $build/handoff
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set report {}
set problems {}

# Runs one load or report and keeps what the tools said, with each repeated message given three times and
# then counted. Every line that matches counted (warnings, errors and stops unless told otherwise) is a problem.
proc step {label command {counted {^(\[(WARNING|ERROR|CRITICAL)|Error|Warning)}}} {
  set failed [catch {tee -quiet -variable messages $command} result]
  if {$failed} {
    append messages "Error: $result\n"
  }
  set ::messages $messages
  lappend ::report "## $label"
  set seen {}
  foreach line [split [string trimright $messages] \n] {
    if {[regexp $counted $line]} {
      lappend ::problems "$label: $line"
    }
    set id [expr {[regexp {^\[\w+ ([A-Z]+-\d+)\]} $line -> id] ? $id : ""}]
    dict incr seen $id
    if {$id eq "" || [dict get $seen $id] <= 3} {
      lappend ::report $line
    }
  }
  dict for {id count} $seen {
    if {$id ne "" && $count > 3} {
      lappend ::report "  ([expr {$count - 3}] more lines of $id)"
    }
  }
  return [expr {$failed ? "" : $result}]
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      lappend ::problems "no $file"
    }
  }
}

# Writes the session's report, which ends in a result line, and stops on any problem.
proc write_result {title files passed} {
  set out [open $::env(OUT) w]
  puts $out "# HAND-OFF CHECK: $title"
  puts $out "Loaded in one OpenROAD session:"
  foreach file $files {
    puts $out "  $file"
  }
  puts $out [join $::report \n]
  if {[llength $::problems]} {
    puts $out "result: fail, [llength $::problems] problems"
    foreach problem [lrange $::problems 0 19] {
      puts $out "  $problem"
    }
    if {[llength $::problems] > 20} {
      puts $out "  ([expr {[llength $::problems] - 20}] more)"
    }
  } else {
    puts $out "result: pass ($passed)"
  }
  close $out
  if {[llength $::problems]} {
    error "[llength $::problems] problems, see $::env(OUT)"
  }
}
