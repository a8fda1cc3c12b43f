name,figure,value
vfu,bench_latency_cycles,10
vfu,bench_updates_per_lane_cycle,1
vfu,bench_workload_end_ns,4224
vfu,bench_workload_start_ns,1413
vfu,cell_area_um2,5087.9
vfu,core_area_um2,13423.3
vfu,die_area_um2,13939.2
vfu,excepted_endpoints,3304
vfu,exceptions,26
vfu,hold_slack_ns,0.010689
vfu,latency_spread_cycles,0
vfu,max_delays_ns,10.937
vfu,period_ns,0.937
vfu,power_mw,153.361
vfu,setup_slack_ns,0.026447
vfu,synth_cells,27722
vfu,timed_endpoints,28767
vfu,wire_length_um,266744
