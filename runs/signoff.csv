name,figure,value
dornie_tmx,bench_pattern_triggers_per_kcycle,2000
dornie_tmx,bench_triggers_per_kcycle,2000
dornie_tmx,cell_area_um2,2.03824e+06
dornie_tmx,core_area_um2,4.41629e+06
dornie_tmx,die_area_um2,4.57466e+06
dornie_tmx,excepted_endpoints,456
dornie_tmx,exceptions,9
dornie_tmx,hold_slack_ns,0.034221
dornie_tmx,max_delays_ns,10.5
dornie_tmx,period_ns,7
dornie_tmx,power_mw,176.953
dornie_tmx,setup_slack_ns,0.005386
dornie_tmx,synth_cells,79714
dornie_tmx,timed_endpoints,101772
dornie_tmx,wire_length_um,7.98989e+06
