name,figure,value
htf_tile-625,bench_event_cycles,533
htf_tile-625,cell_area_um2,3821.78
htf_tile-625,core_area_um2,5203.08
htf_tile-625,die_area_um2,5525.94
htf_tile-625,excepted_endpoints,92
htf_tile-625,exceptions,5
htf_tile-625,hold_slack_ns,0.012498
htf_tile-625,max_delays_ns,10.678
htf_tile-625,period_ns,0.625
htf_tile-625,power_mw,6.31415
htf_tile-625,setup_slack_ns,0.026179
htf_tile-625,synth_cells,19218
htf_tile-625,timed_endpoints,30383
htf_tile-625,wire_length_um,105841
htf_tile-678,bench_event_cycles,533
htf_tile-678,cell_area_um2,3821.78
htf_tile-678,core_area_um2,5203.08
htf_tile-678,die_area_um2,5525.94
htf_tile-678,excepted_endpoints,92
htf_tile-678,exceptions,5
htf_tile-678,hold_slack_ns,0.012498
htf_tile-678,max_delays_ns,10.678
htf_tile-678,period_ns,0.678
htf_tile-678,power_mw,5.83976
htf_tile-678,setup_slack_ns,0.079179
htf_tile-678,synth_cells,19218
htf_tile-678,timed_endpoints,30383
htf_tile-678,wire_length_um,105841
htf_top-625,bench_event_cycles,533
htf_top-625,cell_area_um2,10584.5
htf_top-625,core_area_um2,69551
htf_top-625,die_area_um2,71971.5
htf_top-625,excepted_endpoints,31684
htf_top-625,exceptions,17
htf_top-625,hold_slack_ns,0.004767
htf_top-625,max_delays_ns,13.178
htf_top-625,period_ns,0.625
htf_top-625,power_mw,184.221
htf_top-625,setup_slack_ns,0.021765
htf_top-625,synth_cells,56111
htf_top-625,timed_endpoints,78839
htf_top-625,wire_length_um,450470
htf_top-678,bench_event_cycles,533
htf_top-678,cell_area_um2,10584.5
htf_top-678,core_area_um2,69551
htf_top-678,die_area_um2,71971.5
htf_top-678,excepted_endpoints,31684
htf_top-678,exceptions,17
htf_top-678,hold_slack_ns,0.004767
htf_top-678,max_delays_ns,13.178
htf_top-678,period_ns,0.678
htf_top-678,power_mw,171.618
htf_top-678,setup_slack_ns,0.074765
htf_top-678,synth_cells,56111
htf_top-678,timed_endpoints,78839
htf_top-678,wire_length_um,450470
