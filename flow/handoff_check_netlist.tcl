source flow/handoff_check.tcl

set work $::env(WORK)
file mkdir $work

# VIEWS
set views [list \
  $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $build/kit/${sram}_slow_1p08V_125C.lib \
  $handoff/dornie_tmx.v $handoff/dornie_tmx_slow.spef $handoff/dornie_tmx_func.sdc]
require_files $views
if {[llength $problems]} {
  write_result "the block's netlist with the kit" $views ""
}
foreach file [lrange $views 0 2] {
  step "read_lef [file tail $file]" [list read_lef $file]
}
foreach file [lrange $views 3 4] {
  step "read_liberty [file tail $file]" [list read_liberty $file]
}
step "read_verilog dornie_tmx.v" [list read_verilog $handoff/dornie_tmx.v]
step "link_design dornie_tmx" {link_design dornie_tmx}

# LINKED DESIGN
# Every instance must have its master in the LEF and its cell in the Liberty.
set block [ord::get_db_block]
if {$block eq "NULL" || [catch {sta::network_leaf_instance_count}]} {
  lappend problems "no design was linked"
  write_result "the block's netlist with the kit" $views ""
} else {
  set instances 0
  set macros 0
  set unlinked {}
  foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    }
    set name [$master getName]
    if {![info exists liberty($name)]} {
      set liberty($name) [expr {[get_lib_cells -quiet */$name] ne ""}]
    }
    if {!$liberty($name)} {
      lappend unlinked [$inst getName]
    }
  }
  if {[llength $unlinked]} {
    lappend problems "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
  }
  set ports [llength [$block getBTerms]]
  lappend report "## design" "instances $instances, of them $macros macros; nets [llength [$block getNets]]; ports $ports; instances without a Liberty cell [llength $unlinked]"
  if {!$instances || !$ports} {
    lappend problems "the linked design is empty"
  }
}

# PARASITICS AND CONSTRAINTS
step "read_spef dornie_tmx_slow.spef" [list read_spef $handoff/dornie_tmx_slow.spef]
step "report_parasitic_annotation" {report_parasitic_annotation}
step "read_sdc dornie_tmx_func.sdc" [list read_sdc $handoff/dornie_tmx_func.sdc]
step "check_setup" {check_setup -verbose}
lappend report "## clocks"
foreach clock [all_clocks] {
  lappend report [format "clock %s period %.3f ns, %d register clock pins" [get_name $clock] [get_property $clock period] \
    [llength [all_registers -clock $clock -clock_pins]]]
}
if {[llength [all_clocks]] != 2} {
  lappend problems "the functional constraints give [llength [all_clocks]] clocks, not clk and pclk"
}

# REFERENCE ARRIVALS
# Each port budget counts from the clock arrival at a reference register inside the block. A top that holds
# the block as a macro must count from the same times, so they are written out for the macro session.
set stream [open $handoff/dornie_tmx_func.sdc]
set references [lsort -unique [lmap {whole name} [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} [read $stream]] {set name}]]
close $stream
set stream [open $work/reference_arrivals.txt w]
lappend report "## reference arrivals"
foreach name $references {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend problems "the reference pin $name is not in the netlist"
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $early eq "" || $late eq ""} {
    lappend problems "the reference pin $name has no single clock with an arrival"
    continue
  }
  puts $stream [list $name $clocks $early $late]
  lappend report [format "%s clock %s, arrival %.3f ns early and %.3f ns late" $name $clocks $early $late]
}
close $stream
if {![llength $references]} {
  lappend problems "dornie_tmx_func.sdc names no reference pin"
}

# TIMING
step "report_checks setup" {report_checks -path_delay max -group_path_count 1 -format end}
step "report_checks hold" {report_checks -path_delay min -group_path_count 1 -format end}
step "report_checks from the inputs" [list report_checks -from [all_inputs] -path_delay min_max -format end]
step "report_checks to the outputs" [list report_checks -to [all_outputs] -path_delay min_max -format end]

# RESULT
write_result "the block's netlist with the kit" $views \
  "every view read without a warning, every instance linked, check_setup clean"
