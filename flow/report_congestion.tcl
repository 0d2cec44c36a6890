source flow/kit.tcl

read_db $build/7_place.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The clock and scan-enable nets are rebuilt by the tree and by repair, so they are left out here.
global_route -verbose -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 20 -congestion_report_file $build/reports/congestion.rpt
