source flow/handoff_check.tcl

set work $::env(WORK)
file mkdir $work

# VIEWS
# The top sees the block only through its abstract and its slow timing model. The kit's cells are read for
# the driving cell that the functional constraints name at the inputs.
set views [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $handoff/dornie_tmx.lef \
  $handoff/dornie_tmx_slow.lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $handoff/dornie_tmx.v \
  $handoff/dornie_tmx_func.sdc $work/reference_arrivals.txt]
require_files $views
if {[llength $problems]} {
  write_result "the block as a macro in a top" $views ""
}
foreach file [lrange $views 0 2] {
  step "read_lef [file tail $file]" [list read_lef $file]
}
foreach file [lrange $views 3 4] {
  step "read_liberty [file tail $file]" [list read_liberty $file]
}

# WRAPPER
# A top with the block's own ports, each wired straight to the macro, is written from the declarations
# of the block's netlist.
set stream [open $handoff/dornie_tmx.v]
set declarations {}
set bits {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
    lappend declarations [list $direction $range $name]
    if {$range eq ""} {
      lappend bits $name
    } else {
      for {set index $lsb} {$index <= $msb} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
  } elseif {[llength $declarations]} {
    break
  }
}
close $stream
set top $work/dornie_tmx_top.v
set stream [open $top w]
puts $stream "module dornie_tmx_top ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
  lassign $entry direction range name
  puts $stream "  $direction $range$name;"
}
puts $stream "  dornie_tmx u_tmx ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $stream "endmodule"
close $stream
lappend report "## wrapper" "[llength $declarations] ports, [llength $bits] bits, from the declarations of dornie_tmx.v, written to $top"
step "read_verilog dornie_tmx_top.v" [list read_verilog $top]
step "link_design dornie_tmx_top" {link_design dornie_tmx_top}
if {[ord::get_db_block] eq "NULL" || [catch {sta::network_leaf_instance_count}]} {
  lappend problems "no top was linked"
  write_result "the block as a macro in a top" $views ""
}

# PINS
# The abstract's signal pins, the timing model's signal pins and the netlist's port bits must be the same
# set, and the abstract's and the model's supply pins must both be VDD and VSS.
set abstract {}
set abstract_supply {}
set master [[ord::get_db] findMaster dornie_tmx]
if {$master eq "NULL"} {
  lappend problems "the abstract gives no macro dornie_tmx"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend abstract_supply [$mterm getName]
    } else {
      lappend abstract [$mterm getName]
    }
  }
}
set model {}
set cell [get_lib_cells -quiet dornie_tmx_slow/dornie_tmx]
if {$cell eq ""} {
  lappend problems "the timing model gives no cell dornie_tmx"
} else {
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend model [get_name [$members next]]
      }
      $members finish
    } else {
      lappend model [get_name $port]
    }
  }
  $ports finish
}
set stream [open $handoff/dornie_tmx_slow.lib]
set model_supply [lsort [lmap {whole name} [regexp -all -inline -- {pg_pin\((\w+)\)} [read $stream]] {set name}]]
close $stream
foreach {label names} [list abstract $abstract "timing model" $model] {
  set missing [lmap bit $bits {expr {$bit in $names ? [continue] : $bit}}]
  set extra [lmap name $names {expr {$name in $bits ? [continue] : $name}}]
  if {[llength $missing]} {
    lappend problems "the $label lacks [llength $missing] of the netlist's port bits: [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    lappend problems "the $label has [llength $extra] signal pins that the netlist lacks: [lrange $extra 0 4]"
  }
}
foreach {label names} [list abstract $abstract_supply "timing model" $model_supply] {
  if {[lsort $names] ne {VDD VSS}} {
    lappend problems "the $label's supply pins are {[lsort $names]}, not VDD and VSS"
  }
}
set instance [get_cells -quiet u_tmx]
set connected [llength [get_pins -quiet u_tmx/*]]
lappend report "## pins" \
  "netlist port bits [llength $bits]; abstract signal pins [llength $abstract], supply [join [lsort $abstract_supply] {, }]; timing model signal pins [llength $model], supply [join $model_supply {, }]; u_tmx pins in the linked top $connected"
if {$instance eq "" || [get_property $instance ref_name] ne "dornie_tmx"} {
  lappend problems "u_tmx is not linked to the timing model's dornie_tmx"
}

# CONSTRAINTS
# The block's functional constraints apply at the top's ports of the same names. Their budgets count from
# a reference register inside the block, which the top cannot see. The chip balances its own registers at
# the ports against that register's clock arrival, so each input delay takes the arrival on top and each
# output delay gives it up, on the side that the block's own analysis takes: late for a launch at the
# max, early for a capture at the max, and the other way round at the min.
set stream [open $work/reference_arrivals.txt]
set arrivals [dict create]
while {[gets $stream line] >= 0} {
  lassign $line name clock early late
  dict set arrivals $name [dict create -min $early -max $late]
}
close $stream
set stream [open $handoff/dornie_tmx_func.sdc]
set lines [split [read $stream] \n]
close $stream
set moved 0
set text {}
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command direction delay before name after]} {
    set side [expr {[string match "* -max*" " $before"] ? "-max" : ([string match "* -min*" " $before"] ? "-min" : "")}]
    if {$side eq "" || ![dict exists $arrivals $name]} {
      lappend problems "a delay of dornie_tmx_func.sdc is not understood: $line"
      continue
    }
    if {$direction eq "input"} {
      set delay [expr {$delay + [dict get $arrivals $name $side]}]
    } else {
      set delay [expr {$delay - [dict get $arrivals $name [expr {$side eq "-max" ? "-min" : "-max"}]]}]
    }
    set line [format "%s %.4f %s%s" $command $delay $before $after]
    incr moved
  } elseif {[regexp {^current_design } $line]} {
    set line "current_design dornie_tmx_top"
  } elseif {[string match "*reference_pin*" $line]} {
    lappend problems "a reference pin of dornie_tmx_func.sdc is not understood: $line"
  }
  lappend text $line
}
set sdc $work/dornie_tmx_top_func.sdc
set stream [open $sdc w]
puts $stream [join $text \n]
close $stream
lappend report "## constraints" "$moved port delays of dornie_tmx_func.sdc moved by their reference arrival, written to $sdc"
step "read_sdc dornie_tmx_top_func.sdc" [list read_sdc $sdc]
step "check_setup" {check_setup -verbose}
lappend report "## clocks"
foreach clock [all_clocks] {
  lappend report [format "clock %s period %.3f ns at port %s" [get_name $clock] [get_property $clock period] \
    [get_full_name [get_property $clock sources]]]
}
if {[llength [all_clocks]] != 2} {
  lappend problems "the functional constraints give [llength [all_clocks]] clocks at the top, not clk and pclk"
}
step "report_checks setup" {report_checks -path_delay max -group_path_count 1 -format end}
step "report_checks hold" {report_checks -path_delay min -group_path_count 1 -format end}
step "report_checks from the inputs" [list report_checks -from [all_inputs] -path_delay min_max -format end]
step "report_checks to the outputs" [list report_checks -to [all_outputs] -path_delay min_max -format end]

# PIN ACCESS
# The macro is placed in a die with a margin on each side, and the detailed router's pin access must
# find a way onto every one of its pins from outside the outline, on the signal layers and TopMetal2.
# The top's own ports have no place, which crashes the router's reader, so they are removed first.
if {$master eq "NULL"} {
  write_result "the block as a macro in a top" $views ""
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(20.0 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [$block findInst u_tmx]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
step "global_connect" {global_connect}
step "make_tracks" [list source $platform/make_tracks.tcl]
set_routing_layers -signal Metal1-TopMetal2
step "pin_access" {pin_access} {^(\[(ERROR|CRITICAL)|Error)}

# The router reports no per-pin result to Tcl, so its own summary of the macro's pins is read.
set counts {}
foreach name {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp} {
  if {[regexp "#$name\\s*=\\s*(\\d+)" $::messages -> count]} {
    dict set counts $name $count
  }
}
if {[dict size $counts] != 4} {
  lappend problems "the pin access summary is not understood"
} else {
  lappend report "## pin access" [format "%d pins of u_tmx, %d access points, %d planar and %d by via, %d pins without one" \
    [llength [$inst getITerms]] [dict get $counts macroGenAp] [dict get $counts macroValidPlanarAp] \
    [dict get $counts macroValidViaAp] [dict get $counts macroNoAp]]
  if {[dict get $counts macroNoAp] || ![dict get $counts macroGenAp]} {
    lappend problems "[dict get $counts macroNoAp] pins of u_tmx have no access point"
  }
}

# RESULT
write_result "the block as a macro in a top, from its abstract and timing model" $views \
  "the top linked to the model, the abstract, the model and the netlist agree on every pin, check_setup clean, every pin reached"
