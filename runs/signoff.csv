name,figure,value
vfu,bench_latency_cycles,10
vfu,bench_updates_per_lane_cycle,1
vfu,bench_workload_end_ns,4224
vfu,bench_workload_start_ns,1413
vfu,cell_area_um2,5078.48
vfu,core_area_um2,13423.3
vfu,die_area_um2,13939.2
vfu,excepted_endpoints,3308
vfu,exceptions,26
vfu,hold_slack_ns,0.011887
vfu,latency_spread_cycles,0
vfu,max_delays_ns,10.937
vfu,period_ns,0.937
vfu,power_mw,153.414
vfu,setup_slack_ns,0.036223
vfu,synth_cells,27729
vfu,timed_endpoints,28853
vfu,wire_length_um,263922
vfu_1200,bench_latency_cycles,10
vfu_1200,bench_updates_per_lane_cycle,1
vfu_1200,bench_workload_end_ns,3786
vfu_1200,bench_workload_start_ns,1287
vfu_1200,cell_area_um2,5437.86
vfu_1200,core_area_um2,13423.3
vfu_1200,die_area_um2,13939.2
vfu_1200,excepted_endpoints,3446
vfu_1200,exceptions,26
vfu_1200,hold_slack_ns,0.008852
vfu_1200,latency_spread_cycles,0
vfu_1200,max_delays_ns,11.77
vfu_1200,period_ns,0.833
vfu_1200,power_mw,174.751
vfu_1200,setup_slack_ns,0.028429
vfu_1200,synth_cells,30351
vfu_1200,timed_endpoints,31301
vfu_1200,wire_length_um,269702
vfu_1333,bench_latency_cycles,10
vfu_1333,bench_updates_per_lane_cycle,1
vfu_1333,bench_workload_end_ns,3435.8
vfu_1333,bench_workload_start_ns,1185.8
vfu_1333,cell_area_um2,5545.39
vfu_1333,core_area_um2,13423.3
vfu_1333,die_area_um2,13939.2
vfu_1333,excepted_endpoints,3450
vfu_1333,exceptions,26
vfu_1333,hold_slack_ns,0.009886
vfu_1333,latency_spread_cycles,0
vfu_1333,max_delays_ns,11.687
vfu_1333,period_ns,0.75
vfu_1333,power_mw,107.697
vfu_1333,setup_slack_ns,0.015654
vfu_1333,synth_cells,31031
vfu_1333,timed_endpoints,31383
vfu_1333,wire_length_um,271455
vfu_drop,bench_latency_cycles,10
vfu_drop,bench_updates_per_lane_cycle,1
vfu_drop,bench_workload_end_ns,4224
vfu_drop,bench_workload_start_ns,1413
vfu_drop,cell_area_um2,5470.72
vfu_drop,core_area_um2,13423.3
vfu_drop,die_area_um2,13939.2
vfu_drop,excepted_endpoints,3436
vfu_drop,exceptions,26
vfu_drop,hold_slack_ns,0.011858
vfu_drop,latency_spread_cycles,0
vfu_drop,max_delays_ns,10.937
vfu_drop,period_ns,0.937
vfu_drop,power_mw,154.734
vfu_drop,setup_slack_ns,0.04223
vfu_drop,synth_cells,30358
vfu_drop,timed_endpoints,31287
vfu_drop,wire_length_um,267975
vfu_eco,bench_latency_cycles,10
vfu_eco,bench_updates_per_lane_cycle,1
vfu_eco,bench_workload_end_ns,4224
vfu_eco,bench_workload_start_ns,1413
vfu_eco,cell_area_um2,5555.14
vfu_eco,core_area_um2,13423.3
vfu_eco,die_area_um2,13939.2
vfu_eco,excepted_endpoints,3446
vfu_eco,exceptions,26
vfu_eco,hold_slack_ns,0.011973
vfu_eco,latency_spread_cycles,0
vfu_eco,max_delays_ns,10.937
vfu_eco,period_ns,0.937
vfu_eco,power_mw,156.039
vfu_eco,setup_slack_ns,0.03043
vfu_eco,synth_cells,30765
vfu_eco,timed_endpoints,31301
vfu_eco,wire_length_um,268224
vfu_lp,bench_latency_cycles,10
vfu_lp,bench_updates_per_lane_cycle,1
vfu_lp,bench_workload_end_ns,4224
vfu_lp,bench_workload_start_ns,1413
vfu_lp,cell_area_um2,5434.88
vfu_lp,core_area_um2,13423.3
vfu_lp,die_area_um2,13939.2
vfu_lp,excepted_endpoints,3446
vfu_lp,exceptions,26
vfu_lp,hold_slack_ns,0.008184
vfu_lp,latency_spread_cycles,0
vfu_lp,logic_power_mw,28.205
vfu_lp,max_delays_ns,10.937
vfu_lp,period_ns,0.937
vfu_lp,power_mw,85.9373
vfu_lp,setup_slack_ns,0.031373
vfu_lp,synth_cells,30488
vfu_lp,timed_endpoints,31375
vfu_lp,wire_length_um,274225
vfu_x2,bench_latency_cycles,10
vfu_x2,bench_updates_per_lane_cycle,1
vfu_x2,bench_workload_end_ns,5303.4
vfu_x2,bench_workload_start_ns,2492.4
vfu_x2,cell_area_um2,5588
vfu_x2,core_area_um2,15734.6
vfu_x2,die_area_um2,16292.7
vfu_x2,excepted_endpoints,3718
vfu_x2,exceptions,26
vfu_x2,hold_slack_ns,0.005978
vfu_x2,latency_spread_cycles,0
vfu_x2,logic_power_mw,28.6669
vfu_x2,max_delays_ns,10.937
vfu_x2,period_ns,0.937
vfu_x2,power_mw,88.2008
vfu_x2,setup_slack_ns,0.027502
vfu_x2,synth_cells,31096
vfu_x2,timed_endpoints,32513
vfu_x2,wire_length_um,301367
