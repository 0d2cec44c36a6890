source flow/kit.tcl

read_db $build/6_pdn.odb
read_constraints func
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Creates a region over a box in um and puts the instances in its group, which must stay inside. The
# legalizer also keeps every other cell out of it, so a region holds its group and nothing else.
proc place_group {name instances x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "group %s: %d instances in (%.0f %.0f) (%.0f %.0f)" $name [llength $instances] $x0 $y0 $x1 $y1]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# TIE CELLS
# Synthesis left one tie cell of each kind for the whole block, so each load gets its own.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# PORT BUFFERS
# Every port that switches gets its own buffer at the pin. scan_en is held by case analysis here,
# so buffer_ports passes it over and it gets one by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered

# VECTOR STAGES
# The two stages are a full cycle apart, one beside each edge, in the strip over which the pins were placed.
set strip_x0 1e9
set strip_x1 0
foreach bterm [$block getBTerms] {
  if {[string match vec_in* [$bterm getName]]} {
    set box [$bterm getBBox]
    set strip_x0 [expr {min($strip_x0, double([$box xMin]) / $dbu)}]
    set strip_x1 [expr {max($strip_x1, double([$box xMax]) / $dbu)}]
  }
}
set band 200.0
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
place_group vector_north [instances_of u_vec_stage_north.*] $strip_x0 [expr {$core_y1 - $band}] $strip_x1 $core_y1
place_group vector_south [instances_of u_vec_stage_south.*] $strip_x0 $core_y0 $strip_x1 [expr {$core_y0 + $band}]

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

global_connect
check_constraints
write_db $build/7_1_global.odb
