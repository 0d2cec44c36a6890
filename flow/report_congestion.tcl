source flow/kit.tcl

read_db $build/7_place.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 gives up the most to pin access and Metal3 to the rails' vias, so both are derated harder.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The clock and scan-enable nets are rebuilt by the tree and by repair, so they are left out here.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $build/reports/congestion.rpt
