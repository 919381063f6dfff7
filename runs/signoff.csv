name,figure,value
sova_chan,bench_detect_gsps,2
sova_chan,bench_stop_units_waiting,3
sova_chan,cell_area_um2,11501.3
sova_chan,core_area_um2,21613.2
sova_chan,die_area_um2,22253
sova_chan,excepted_endpoints,276
sova_chan,exceptions,14
sova_chan,hold_slack_ns,0.004519
sova_chan,max_delays_ns,10.952
sova_chan,multicycles,26
sova_chan,period_ns,0.952
sova_chan,power_mw,109.34
sova_chan,setup_slack_ns,0.035189
sova_chan,synth_cells,64578
sova_chan,timed_endpoints,67730
sova_chan,wire_length_um,422112
sova_top,bench_cycles,25127
sova_top,bench_detect_gsps,2
sova_top,bench_max_lag_ns,2367.5
sova_top,cell_area_um2,7360.58
sova_top,core_area_um2,166981
sova_top,die_area_um2,169112
sova_top,excepted_endpoints,1080
sova_top,exceptions,21
sova_top,hold_slack_ns,0.005686
sova_top,max_delays_ns,46.688
sova_top,multicycles,26
sova_top,period_ns,0.952
sova_top,power_mw,522.372
sova_top,setup_slack_ns,0.045956
sova_top,synth_cells,39946
sova_top,timed_endpoints,37014
sova_top,wire_length_um,725864
