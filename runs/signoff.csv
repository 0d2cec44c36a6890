name,figure,value
dornie_tmx,bench_pattern_triggers_per_kcycle,2000
dornie_tmx,bench_triggers_per_kcycle,2000
dornie_tmx,cell_area_um2,1.96016e+06
dornie_tmx,core_area_um2,4.41629e+06
dornie_tmx,die_area_um2,4.57466e+06
dornie_tmx,excepted_endpoints,450
dornie_tmx,exceptions,9
dornie_tmx,hold_slack_ns,-0.069483
dornie_tmx,max_delays_ns,10.5
dornie_tmx,period_ns,7
dornie_tmx,power_mw,182.596
dornie_tmx,setup_slack_ns,-1.42664
dornie_tmx,synth_cells,70572
dornie_tmx,timed_endpoints,101769
dornie_tmx,wire_length_um,8.13868e+06
