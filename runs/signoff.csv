name,figure,value
htf_tile,bench_event_cycles,533
htf_tile,cell_area_um2,3774.85
htf_tile,core_area_um2,5241.34
htf_tile,die_area_um2,5565.13
htf_tile,excepted_endpoints,92
htf_tile,exceptions,6
htf_tile,hold_slack_ns,0.012848
htf_tile,max_delays_ns,10.678
htf_tile,period_ns,0.678
htf_tile,power_mw,5.71862
htf_tile,setup_slack_ns,0.029411
htf_tile,synth_cells,18904
htf_tile,timed_endpoints,24276
htf_tile,wire_length_um,105632
htf_top,bench_event_cycles,533
htf_top,cell_area_um2,10484.2
htf_top,core_area_um2,69247.8
htf_top,die_area_um2,71670.1
htf_top,excepted_endpoints,1108
htf_top,exceptions,18
htf_top,hold_slack_ns,0.010847
htf_top,max_delays_ns,13.178
htf_top,period_ns,0.678
htf_top,power_mw,170.208
htf_top,setup_slack_ns,0.016035
htf_top,synth_cells,55913
htf_top,timed_endpoints,63232
htf_top,wire_length_um,456739
