read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# OUTLINES
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# INSTANCES
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$inst isPlaced]} {
    puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}

# PINS AND TAPS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]"
    }
  }
}

# TOP STRAPS
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      puts $out "strap $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
