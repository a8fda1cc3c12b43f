name,figure,value
vfu,bench_latency_cycles,10
vfu,bench_updates_per_lane_cycle,1
vfu,bench_workload_end_ns,4224
vfu,bench_workload_start_ns,1413
vfu,cell_area_um2,4987.13
vfu,core_area_um2,13423.3
vfu,die_area_um2,13939.2
vfu,excepted_endpoints,3304
vfu,exceptions,26
vfu,hold_slack_ns,0.012901
vfu,latency_spread_cycles,0
vfu,max_delays_ns,10.937
vfu,period_ns,0.937
vfu,power_mw,152.955
vfu,setup_slack_ns,0.031802
vfu,synth_cells,27722
vfu,timed_endpoints,28767
vfu,wire_length_um,271993
vfu_1200,bench_latency_cycles,10
vfu_1200,bench_updates_per_lane_cycle,1
vfu_1200,bench_workload_end_ns,3786
vfu_1200,bench_workload_start_ns,1287
vfu_1200,cell_area_um2,5432.95
vfu_1200,core_area_um2,13423.3
vfu_1200,die_area_um2,13939.2
vfu_1200,excepted_endpoints,3442
vfu_1200,exceptions,26
vfu_1200,hold_slack_ns,0.011746
vfu_1200,latency_spread_cycles,0
vfu_1200,max_delays_ns,10.937
vfu_1200,period_ns,0.833
vfu_1200,power_mw,174.05
vfu_1200,setup_slack_ns,0.041826
vfu_1200,synth_cells,30499
vfu_1200,timed_endpoints,31211
vfu_1200,wire_length_um,278742
vfu_drop,bench_latency_cycles,10
vfu_drop,bench_updates_per_lane_cycle,1
vfu_drop,bench_workload_end_ns,4224
vfu_drop,bench_workload_start_ns,1413
vfu_drop,cell_area_um2,5458.24
vfu_drop,core_area_um2,13423.3
vfu_drop,die_area_um2,13939.2
vfu_drop,excepted_endpoints,3432
vfu_drop,exceptions,26
vfu_drop,hold_slack_ns,0.012846
vfu_drop,latency_spread_cycles,0
vfu_drop,max_delays_ns,10.937
vfu_drop,period_ns,0.937
vfu_drop,power_mw,155.909
vfu_drop,setup_slack_ns,0.030259
vfu_drop,synth_cells,30297
vfu_drop,timed_endpoints,31199
vfu_drop,wire_length_um,291755
vfu_eco,bench_latency_cycles,10
vfu_eco,bench_updates_per_lane_cycle,1
vfu_eco,bench_workload_end_ns,4224
vfu_eco,bench_workload_start_ns,1413
vfu_eco,cell_area_um2,5461.04
vfu_eco,core_area_um2,13423.3
vfu_eco,die_area_um2,13939.2
vfu_eco,excepted_endpoints,3442
vfu_eco,exceptions,26
vfu_eco,hold_slack_ns,0.012296
vfu_eco,latency_spread_cycles,0
vfu_eco,max_delays_ns,10.937
vfu_eco,period_ns,0.937
vfu_eco,power_mw,155.913
vfu_eco,setup_slack_ns,0.030194
vfu_eco,synth_cells,30557
vfu_eco,timed_endpoints,31211
vfu_eco,wire_length_um,292181
