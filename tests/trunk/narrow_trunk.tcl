# Redraws one trunk net at the layers' default width, as a bad input for the clock-trunk check.
read_db $::env(DB)
set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net $::env(NET)"
}

set segments {}
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
set walker [odb::dbWirePathItr]
$walker begin [$net getWire]
while {[$walker getNextPath $path]} {
  while {[$walker getNextShape $shape]} {
    set box [$shape cget -shape]
    if {[$box isSegment]} {
      lappend segments [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

odb::dbWire_destroy [$net getWire]
$net setNonDefaultRule NULL
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach segment $segments {
  lassign $segment layer x0 y0 x1 y1
  $encoder newPath $layer ROUTED
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    $encoder addPoint $x0 $y
    $encoder addPoint $x1 $y
  } else {
    set x [expr {($x0 + $x1) / 2}]
    $encoder addPoint $x $y0
    $encoder addPoint $x $y1
  }
}
$encoder end
write_db $::env(OUT)
puts "[llength $segments] segments of $::env(NET) redrawn at default width"
