read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc result {ok name detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# TRUNK NETS
# The trunk of a clock is the net from its port and the nets driven by the first and second buffer
# levels below it. Inverters count as buffers. A clock gate or a register ends the trunk.
set trunk {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 trunk_$port "no port $port or no net on it"
    continue
  }
  set level [list [$bterm getNet]]
  for {set depth 0} {$depth <= 2} {incr depth} {
    set next {}
    foreach net $level {
      lappend trunk [list $port $depth $net]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$depth < 2 && ![llength $next]} {
      result 0 trunk_$port "no buffer drives level [expr {$depth + 1}], so the clock tree is not built"
      break
    }
    set level $next
  }
}

# SEGMENT WIDTHS
# Each routed segment's width is read from its drawn shape. Vias and the router's patches are not
# segments and are not judged. The detailed router reaches a cell's Metal1 pin through an access stub
# at the pin's own width, so a narrow segment that lies wholly inside the outline of a cell on the net,
# or within a taper of 2 um around one of the net's pins, is pin access: it is counted and listed, and
# does not fail the net. R2's access stubs reached 1.9 um beyond their pin.
set taper [expr {round(2.0 * $dbu)}]
set shape_of [odb::dbWirePathShape]
set path [odb::dbWirePath]
foreach entry $trunk {
  lassign $entry port depth net
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    result 0 "$port level $depth $name" "no routed wire (rule $rule)"
    continue
  }
  set segments 0
  set narrow {}
  set access {}
  set length 0
  set narrow_length 0
  set widths {}
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape_of]} {
      set shape [$shape_of cget -shape]
      if {![$shape isSegment]} continue
      incr segments
      set layer [$shape getTechLayer]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set long [expr {max([$shape getDX], [$shape getDY])}]
      incr length $long
      dict set widths [$layer getName] $width 1
      if {$width < 2 * [$layer getMinWidth]} {
        set inside ""
        foreach iterm [$net getITerms] {
          set cell [[$iterm getInst] getBBox]
          if {[$shape xMin] >= [$cell xMin] && [$shape xMax] <= [$cell xMax] &&
              [$shape yMin] >= [$cell yMin] && [$shape yMax] <= [$cell yMax]} {
            set inside [[$iterm getInst] getName]
          }
          set pin [$iterm getBBox]
          if {[$shape xMin] >= [$pin xMin] - $taper && [$shape xMax] <= [$pin xMax] + $taper &&
              [$shape yMin] >= [$pin yMin] - $taper && [$shape yMax] <= [$pin yMax] + $taper} {
            set inside "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        if {$inside ne ""} {
          lappend access "[$layer getName] width [um $width] length [um $long] at $inside"
          continue
        }
        incr narrow_length $long
        set touched {}
        foreach iterm [$net getITerms] {
          set pin [$iterm getBBox]
          if {[$pin xMin] <= [$shape xMax] && [$pin xMax] >= [$shape xMin] &&
              [$pin yMin] <= [$shape yMax] && [$pin yMax] >= [$shape yMin]} {
            lappend touched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        lappend narrow "[$layer getName] width [um $width] length [um $long] at\
          ([um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]])\
          [expr {[llength $touched] ? "over pin [join $touched {, }]" : "away from any pin"}]"
      }
    }
  }
  set drawn {}
  dict for {layer seen} $widths {
    lappend drawn "$layer [join [lmap width [lsort -integer [dict keys $seen]] {um $width}] /]"
  }
  if {!$segments} {
    result 0 "$port level $depth $name" "wire has no routed segment (rule $rule)"
  } else {
    result [expr {![llength $narrow]}] "$port level $depth $name" \
      "$segments segments, [um $length] um, [llength $narrow] below twice the minimum width over\
      [um $narrow_length] um, [llength $access] pin access stubs (rule $rule; widths [join $drawn {, }])"
  }
  foreach line [lrange $narrow 0 4] {
    puts "  narrow: $line"
  }
}

puts "[llength $trunk] trunk nets, $failed failed"
if {$failed || ![llength $trunk]} {
  exit 1
}
