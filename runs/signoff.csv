name,figure,value
htf_tile,bench_event_cycles,533
htf_tile,cell_area_um2,3784.9
htf_tile,core_area_um2,5213.34
htf_tile,die_area_um2,5531.54
htf_tile,excepted_endpoints,92
htf_tile,exceptions,6
htf_tile,hold_slack_ns,0.007493
htf_tile,max_delays_ns,10.678
htf_tile,period_ns,0.678
htf_tile,power_mw,7.91932
htf_tile,setup_slack_ns,0.03615
htf_tile,synth_cells,18726
htf_tile,timed_endpoints,24148
htf_tile,wire_length_um,97659.3
