name,figure,value
sova_chan,bench_cycles,55274
sova_chan,bench_detect_gsps,2
sova_chan,bench_max_lag_ns,2367.5
sova_chan,cell_area_um2,11543.9
sova_chan,core_area_um2,21613.2
sova_chan,die_area_um2,22253
sova_chan,excepted_endpoints,716
sova_chan,exceptions,14
sova_chan,hold_slack_ns,0.005783
sova_chan,max_delays_ns,10.952
sova_chan,multicycles,26
sova_chan,period_ns,0.952
sova_chan,power_mw,108.06
sova_chan,setup_slack_ns,0.052679
sova_chan,synth_cells,64950
sova_chan,timed_endpoints,67730
sova_chan,wire_length_um,471735
