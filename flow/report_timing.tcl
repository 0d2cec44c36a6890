source flow/kit.tcl

set mode $::env(MODE)
read_db $build/7_place.odb
read_constraints $mode
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set report $build/reports/timing_$mode.txt
set file [open $report w]
puts $file "mode $mode, corner slow_1p08V_125C, placement parasitics"
puts $file [format "wns_ns %.3f" [sta::worst_slack -max]]
puts $file [format "tns_ns %.3f" [sta::total_negative_slack -max]]

# WORST ENDPOINTS
puts $file [format "\n%8s  %-50s  %s" slack_ns startpoint endpoint]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
foreach path [lrange $paths 0 19] {
  puts $file [format "%8.3f  %-50s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
