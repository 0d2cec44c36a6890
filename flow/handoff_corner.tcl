set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set corner $::env(CORNER)
set handoff $build/handoff
file mkdir $handoff

# LIBERTY
# This session holds one corner only, so it reads that corner's Liberty itself instead of flow/kit.tcl,
# which loads the slow corner. With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output.
foreach file $::env(CORNER_LIBS) {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The platform's extraction rules are nominal only. The slow and fast corners take the capacitance
# scaled by 1.12 and 0.88, which is how sign-off derives its max and min corners from the same rules.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $handoff/dornie_tmx_$corner.spef
write_spef $spef
if {[catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
  error "$spef holds no routed net"
}
read_spef $spef

# Every driver with a load must be annotated. Unconnected outputs, such as unused Q_N pins and the
# tree's dummy loads, and unused inputs are reported too and are skipped.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [sta::find_pin $name]
  set loads 0
  if {$driver ne "NULL"} {
    set others [$driver connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $driver && [$other is_load]} {
        incr loads
      }
    }
    $others finish
  }
  if {$driver eq "NULL" || $loads} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics: [lrange $missing 0 4]"
}

# CONSTRAINTS
# The model is written without the ports' driving cells, because write_timing_model counts the clock
# port's driver into every arc. The rest of the functional constraints stand as signed off.
set ::clock_tree_built 1
rename set_driving_cell ""
proc set_driving_cell {args} {}
tee -quiet -variable messages {read_sdc constraints/func.sdc}
puts -nonewline $messages
if {[regexp -line {^\[WARNING STA-\d+\].*not found} $messages line]} {
  error "constraints/func.sdc names what the design lacks: $line"
}
set_propagated_clock [all_clocks]

# TIMING MODEL
set lib $handoff/dornie_tmx_$corner.lib
write_timing_model -library_name dornie_tmx_$corner -cell_name dornie_tmx $lib

# SUPPLY PINS
# The model states VDD and VSS as plain inputs, which a top would take for unconnected signals. They are
# rewritten as pg_pins on the corner's voltages, as the kit's own Liberty states them.
set stream [open $lib]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$lib states no nominal voltage"
}
set rewritten 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr rewritten [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
    "pg_pin($net) {\n      pg_type : $type;\n      voltage_name : $net;\n    }" text]
}
incr rewritten [regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text \
  "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]
if {$rewritten != 3} {
  error "$lib: [expr {3 - $rewritten}] of the supply pins and the voltage map were not rewritten"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
