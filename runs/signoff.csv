name,figure,value
ullapool,bench_lanes,2
ullapool,bench_solver_wait_cycles,0
ullapool,bench_subband_cycles,1771
ullapool,cell_area_um2,11689
ullapool,core_area_um2,27278.8
ullapool,die_area_um2,28012.3
ullapool,excepted_endpoints,2886
ullapool,exceptions,16
ullapool,hold_slack_ns,0.009391
ullapool,lane_cycles_per_subband,3542
ullapool,max_delays_ns,18.941
ullapool,period_ns,0.941
ullapool,power_mw,52.177
ullapool,setup_slack_ns,0.036791
ullapool,synth_cells,70562
ullapool,timed_endpoints,54809
ullapool,wire_length_um,435019
ullapool_eco,bench_lanes,2
ullapool_eco,bench_solver_wait_cycles,0
ullapool_eco,bench_subband_cycles,1771
ullapool_eco,cell_area_um2,11708.1
ullapool_eco,core_area_um2,27278.8
ullapool_eco,die_area_um2,28012.3
ullapool_eco,excepted_endpoints,2950
ullapool_eco,exceptions,16
ullapool_eco,hold_slack_ns,0.009391
ullapool_eco,lane_cycles_per_subband,3542
ullapool_eco,max_delays_ns,18.941
ullapool_eco,period_ns,0.941
ullapool_eco,power_mw,52.2098
ullapool_eco,setup_slack_ns,0.036673
ullapool_eco,synth_cells,70589
ullapool_eco,timed_endpoints,54937
ullapool_eco,wire_length_um,437464
