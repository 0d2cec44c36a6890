source flow/kit.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set handoff $build/handoff
file mkdir $handoff

# ABSTRACT
# Every layer that the block uses is blocked whole, so the top reaches the block only through its pins.
# Every pin lies on the die edge, where the top's router reaches it from outside the outline.
set lef $handoff/dornie_tmx.lef
write_abstract_lef -bloat_occupied_layers $lef

# SUPPLY PINS
# The abstract writes the supply pins from the pin shapes that the power grid stage put on the taps, so
# no LEF edit is needed. Each pin shape, in the database and in the LEF, must be exactly one tap of the
# special wiring: a TopMetal2 box of its net that reaches the north or south die edge.
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set stream [open $lef]
set text [read $stream]
close $stream
foreach net_name {VDD VSS} {
  set taps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top2 && ([$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax])} {
        lappend taps [list TopMetal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![regexp "\n  PIN $net_name\n(.*?)\n  END $net_name\n" $text -> body]} {
    error "$lef has no pin $net_name"
  }
  set ports {}
  foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
    lappend ports [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  set taps [lsort $taps]
  if {[llength $taps] != 5} {
    error "$net_name has [llength $taps] TopMetal2 taps at the die edge, not 5"
  }
  if {[lsort $pins] ne $taps} {
    error "the pin shapes of $net_name are not its taps: pins [lsort $pins], taps $taps"
  }
  if {[lsort $ports] ne $taps} {
    error "the LEF ports of $net_name are not its taps: ports [lsort $ports], taps $taps"
  }
  puts "$net_name: [llength $ports] TopMetal2 ports in the abstract, each one tap of the special wiring"
}

# NETLIST
# Fill and decap cells have no signal pin and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/dornie_tmx.v
