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
