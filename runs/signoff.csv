name,figure,value
ullapool,bench_lanes,2
ullapool,bench_solver_wait_cycles,0
ullapool,bench_subband_cycles,1771
ullapool,cell_area_um2,11917.8
ullapool,core_area_um2,27278.8
ullapool,die_area_um2,28012.3
ullapool,excepted_endpoints,2952
ullapool,exceptions,15
ullapool,hold_slack_ns,0.009864
ullapool,lane_cycles_per_subband,3542
ullapool,max_delays_ns,18.941
ullapool,period_ns,0.941
ullapool,power_mw,52.9112
ullapool,setup_slack_ns,0.028335
ullapool,synth_cells,70827
ullapool,timed_endpoints,68317
ullapool,wire_length_um,445175
ullapool_1200,bench_lanes,2
ullapool_1200,bench_solver_wait_cycles,0
ullapool_1200,bench_subband_cycles,1771
ullapool_1200,cell_area_um2,12028.1
ullapool_1200,core_area_um2,27278.8
ullapool_1200,die_area_um2,28012.3
ullapool_1200,excepted_endpoints,2958
ullapool_1200,exceptions,15
ullapool_1200,hold_slack_ns,0.005995
ullapool_1200,lane_cycles_per_subband,3542
ullapool_1200,max_delays_ns,18.833
ullapool_1200,period_ns,0.833
ullapool_1200,power_mw,59.6217
ullapool_1200,setup_slack_ns,0.032843
ullapool_1200,synth_cells,71212
ullapool_1200,timed_endpoints,68332
ullapool_1200,wire_length_um,438314
ullapool_4lane,bench_lanes,4
ullapool_4lane,bench_solver_wait_cycles,0
ullapool_4lane,bench_subband_cycles,981
ullapool_4lane,cell_area_um2,17089.2
ullapool_4lane,core_area_um2,35444.6
ullapool_4lane,die_area_um2,36279.7
ullapool_4lane,energy_per_subband_nj,62.7718
ullapool_4lane,excepted_endpoints,3022
ullapool_4lane,exceptions,15
ullapool_4lane,hold_slack_ns,0.008856
ullapool_4lane,lane_cycles_per_subband,3924
ullapool_4lane,max_delays_ns,18.941
ullapool_4lane,period_ns,0.941
ullapool_4lane,power_mw,67.9995
ullapool_4lane,setup_slack_ns,0.029617
ullapool_4lane,synth_cells,100531
ullapool_4lane,timed_endpoints,95039
ullapool_4lane,wire_length_um,699170
ullapool_metal,bench_lanes,2
ullapool_metal,bench_solver_wait_cycles,0
ullapool_metal,bench_subband_cycles,1771
ullapool_metal,cell_area_um2,11932.4
ullapool_metal,core_area_um2,27278.8
ullapool_metal,die_area_um2,28012.3
ullapool_metal,excepted_endpoints,2960
ullapool_metal,exceptions,15
ullapool_metal,hold_slack_ns,0.010228
ullapool_metal,lane_cycles_per_subband,3542
ullapool_metal,max_delays_ns,18.941
ullapool_metal,period_ns,0.941
ullapool_metal,power_mw,52.9389
ullapool_metal,setup_slack_ns,0.033171
ullapool_metal,synth_cells,70328
ullapool_metal,timed_endpoints,68337
ullapool_metal,wire_length_um,437162
