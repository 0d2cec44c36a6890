source flow/kit.tcl
source flow/sizes.tcl

read_db $build/2_scan.odb
read_constraints func
check_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is frozen at the outline of the RTL freeze, 2619.54 x 1746.36 um (462 rows of 3.78 um, 3:2 with its
# long side east-west), the specification's die area limit. It was sized then from the synthesized cells
# with scan flops and the ten macros at 52% utilization of the core; a later netlist finds its room inside
# it, and the floorplan check holds utilization to 52 +-2%. The core is inset by room for the pins and the
# supply taps.
set row 3.78
set site 0.48
set margin_x [expr {36 * $site}]
set margin_y [expr {5 * $row}]
set height [expr {462 * $row}]
set width [expr {1.5 * $height}]

# The core must also hold the calendar column, the band under it and a history bank.
set macro_height [expr {double([[[ord::get_db] findMaster $sram] getHeight]) / $dbu}]
set stack [expr {9 * $macro_height + 4 * $calendar_channel + 3 * $calendar_back_gap + $logger_band}]
if {$height < $stack + 2 * $margin_y} {
  error [format "the frozen die height %.2f um cannot hold the calendar stack of %.2f um" $height $stack]
}

# The calendar column is flush with the east core edge, so the core's width leaves the column's west edge on the site grid.
set macro_width [expr {double([[[ord::get_db] findMaster $sram] getWidth]) / $dbu}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + round(($width - 2 * $margin_x - $macro_width) / $site) * $site + $macro_width}]
set core_y1 [expr {$height - $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# The kit's cells sit on a 0.48 um site and 0.42 um horizontal pitch, so the tracks of Metal1 to Metal5 follow both.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# REPORT
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.2f x %.2f" $width $height]
puts $report [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
close $report

write_db $build/3_floorplan.odb
