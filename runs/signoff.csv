name,figure,value
ullapool,bench_lanes,2
ullapool,bench_solver_wait_cycles,0
ullapool,bench_subband_cycles,1771
ullapool,cell_area_um2,11893.9
ullapool,core_area_um2,27278.8
ullapool,die_area_um2,28012.3
ullapool,excepted_endpoints,2950
ullapool,exceptions,15
ullapool,hold_slack_ns,0.008972
ullapool,lane_cycles_per_subband,3542
ullapool,max_delays_ns,18.941
ullapool,period_ns,0.941
ullapool,power_mw,52.7137
ullapool,setup_slack_ns,0.033952
ullapool,synth_cells,70589
ullapool,timed_endpoints,68262
ullapool,wire_length_um,432632
