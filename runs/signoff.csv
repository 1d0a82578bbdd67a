name,figure,value
rxbb,bench_decision_latency,4
rxbb,bench_lanes,32
rxbb,bench_search_cycles,4096
rxbb,bench_search_total_cycles,4202
rxbb,bench_workload_end_ns,255145
rxbb,bench_workload_start_ns,1575
rxbb,cell_area_um2,946946
rxbb,core_area_um2,3.45783e+06
rxbb,die_area_um2,3.54845e+06
rxbb,excepted_endpoints,15250
rxbb,exceptions,8
rxbb,hold_slack_ns,0.046997
rxbb,max_delays_ns,8.333
rxbb,period_ns,8.333
rxbb,power_mw,31.9818
rxbb,search_lane_cycles,131072
rxbb,search_overhead_cycles,106
rxbb,setup_slack_ns,0.029439
rxbb,synth_cells,34971
rxbb,timed_endpoints,46633
rxbb,wire_length_um,3.28239e+06
rxbb-eco,bench_decision_latency,4
rxbb-eco,bench_lanes,32
rxbb-eco,bench_search_cycles,4096
rxbb-eco,bench_search_total_cycles,4202
rxbb-eco,bench_workload_end_ns,255145
rxbb-eco,bench_workload_start_ns,1575
rxbb-eco,cell_area_um2,986201
rxbb-eco,core_area_um2,3.45783e+06
rxbb-eco,die_area_um2,3.54845e+06
rxbb-eco,excepted_endpoints,15468
rxbb-eco,exceptions,8
rxbb-eco,hold_slack_ns,0.079608
rxbb-eco,max_delays_ns,8.333
rxbb-eco,period_ns,8.333
rxbb-eco,power_mw,33.2241
rxbb-eco,search_lane_cycles,131072
rxbb-eco,search_overhead_cycles,106
rxbb-eco,setup_slack_ns,0.048344
rxbb-eco,synth_cells,36798
rxbb-eco,timed_endpoints,47257
rxbb-eco,utilization_pct,53.0826
rxbb-eco,wire_length_um,3.50532e+06
rxbb-lp,bench_decision_latency,4
rxbb-lp,bench_lanes,32
rxbb-lp,bench_search_cycles,4096
rxbb-lp,bench_search_total_cycles,4202
rxbb-lp,bench_workload_end_ns,255145
rxbb-lp,bench_workload_start_ns,1575
rxbb-lp,cell_area_um2,978127
rxbb-lp,core_area_um2,3.45783e+06
rxbb-lp,die_area_um2,3.54845e+06
rxbb-lp,excepted_endpoints,15502
rxbb-lp,exceptions,8
rxbb-lp,hold_slack_ns,0.042944
rxbb-lp,max_delays_ns,8.333
rxbb-lp,period_ns,8.333
rxbb-lp,power_mw,21.2099
rxbb-lp,search_lane_cycles,131072
rxbb-lp,search_overhead_cycles,106
rxbb-lp,setup_slack_ns,0.238205
rxbb-lp,synth_cells,36409
rxbb-lp,timed_endpoints,47293
rxbb-lp,utilization_pct,52.8491
rxbb-lp,wire_length_um,3.39917e+06
rxbb-rst,bench_decision_latency,4
rxbb-rst,bench_lanes,32
rxbb-rst,bench_search_cycles,4096
rxbb-rst,bench_search_total_cycles,4202
rxbb-rst,bench_workload_end_ns,255145
rxbb-rst,bench_workload_start_ns,1575
rxbb-rst,cell_area_um2,996015
rxbb-rst,core_area_um2,3.45783e+06
rxbb-rst,die_area_um2,3.54845e+06
rxbb-rst,excepted_endpoints,15492
rxbb-rst,exceptions,8
rxbb-rst,hold_slack_ns,0.039745
rxbb-rst,max_delays_ns,8.333
rxbb-rst,period_ns,8.333
rxbb-rst,power_mw,37.5497
rxbb-rst,search_lane_cycles,131072
rxbb-rst,search_overhead_cycles,106
rxbb-rst,setup_slack_ns,0.361405
rxbb-rst,synth_cells,36512
rxbb-rst,timed_endpoints,47288
rxbb-rst,utilization_pct,53.3664
rxbb-rst,wire_length_um,3.38934e+06
rxbb-spare,bench_decision_latency,4
rxbb-spare,bench_lanes,32
rxbb-spare,bench_search_cycles,4096
rxbb-spare,bench_search_total_cycles,4202
rxbb-spare,bench_workload_end_ns,255145
rxbb-spare,bench_workload_start_ns,1575
rxbb-spare,cell_area_um2,998553
rxbb-spare,core_area_um2,3.45783e+06
rxbb-spare,die_area_um2,3.54845e+06
rxbb-spare,excepted_endpoints,15478
rxbb-spare,exceptions,8
rxbb-spare,hold_slack_ns,0.038491
rxbb-spare,max_delays_ns,8.333
rxbb-spare,period_ns,8.333
rxbb-spare,power_mw,37.9216
rxbb-spare,search_lane_cycles,131072
rxbb-spare,search_overhead_cycles,106
rxbb-spare,setup_slack_ns,0.323134
rxbb-spare,synth_cells,36409
rxbb-spare,timed_endpoints,47281
rxbb-spare,utilization_pct,53.4398
rxbb-spare,wire_length_um,3.40121e+06
