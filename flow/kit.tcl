set_thread_count 4

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/kit/${sram}_slow_1p08V_125C.lib

# Reads a mode's constraints and stops on any object that they name and the design lacks.
proc read_constraints {mode} {
  tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
  puts -nonewline $messages
  if {[regexp -line {^\[WARNING STA-\d+\].*not found} $messages line]} {
    error "constraints/$mode.sdc names what the design lacks: $line"
  }
}

# Stops on an endpoint or port that the constraints leave untimed.
proc check_constraints {} {
  tee -quiet -variable messages {check_setup -verbose}
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup is not clean"
  }
  tee -quiet -variable paths {report_checks -unconstrained -path_delay max -format end -group_path_count 1000000}
  if {[regexp -line {^Warning: .*unconstrained} $paths]} {
    error "unconstrained endpoints remain"
  }
}
