name,figure,value
mda3_channel,bench_cycles,17844
mda3_channel,bench_events_per_cycle,3
mda3_channel,bench_result_interval_cycles,128
mda3_channel,cell_area_um2,913449
mda3_channel,core_area_um2,2.08078e+06
mda3_channel,die_area_um2,2.10375e+06
mda3_channel,excepted_endpoints,0
mda3_channel,exceptions,4
mda3_channel,hold_slack_ns,0.06196
mda3_channel,period_ns,6.666
mda3_channel,power_mw,63.6005
mda3_channel,setup_slack_ns,0.236698
mda3_channel,synth_cells,48921
mda3_channel,timed_endpoints,27528
mda3_channel,wire_length_um,3.41581e+06
mda3_top,bench_cycles,4883
mda3_top,bench_events_per_cycle,3
mda3_top,bench_lanes,3
mda3_top,bench_result_interval_cycles,128
mda3_top,bench_traffic_end_ns,32417
mda3_top,bench_traffic_start_ns,2926
mda3_top,cell_area_um2,473624
mda3_top,core_area_um2,1.00587e+07
mda3_top,die_area_um2,1.0146e+07
mda3_top,excepted_endpoints,0
mda3_top,exceptions,4
mda3_top,hold_slack_ns,0.070194
mda3_top,lane_throughput,1
mda3_top,period_ns,6.666
mda3_top,power_mw,265.169
mda3_top,setup_slack_ns,0.227759
mda3_top,synth_cells,18496
mda3_top,timed_endpoints,17606
mda3_top,wire_length_um,1.91966e+06
mda_channel,bench_cycles,17844
mda_channel,bench_events_per_cycle,1
mda_channel,bench_result_interval_cycles,128
mda_channel,cell_area_um2,621325
mda_channel,core_area_um2,1.3739e+06
mda_channel,die_area_um2,1.39246e+06
mda_channel,excepted_endpoints,0
mda_channel,exceptions,4
mda_channel,hold_slack_ns,0.068793
mda_channel,period_ns,6.666
mda_channel,power_mw,32.9003
mda_channel,setup_slack_ns,0.263747
mda_channel,synth_cells,32547
mda_channel,timed_endpoints,19520
mda_channel,wire_length_um,2.3162e+06
mda_top,bench_cycles,4883
mda_top,bench_events_per_cycle,1
mda_top,bench_lanes,1
mda_top,bench_result_interval_cycles,128
mda_top,bench_traffic_end_ns,32417
mda_top,bench_traffic_start_ns,2926
mda_top,cell_area_um2,453841
mda_top,core_area_um2,6.92674e+06
mda_top,die_area_um2,6.99863e+06
mda_top,excepted_endpoints,0
mda_top,exceptions,4
mda_top,hold_slack_ns,0.102948
mda_top,lane_throughput,1
mda_top,period_ns,6.666
mda_top,power_mw,156.421
mda_top,setup_slack_ns,0.150905
mda_top,synth_cells,22083
mda_top,timed_endpoints,16448
mda_top,wire_length_um,1.79242e+06
mda_top_eco,bench_cycles,4883
mda_top_eco,bench_events_per_cycle,1
mda_top_eco,bench_lanes,1
mda_top_eco,bench_result_interval_cycles,128
mda_top_eco,bench_traffic_end_ns,32417
mda_top_eco,bench_traffic_start_ns,2926
mda_top_eco,cell_area_um2,454429
mda_top_eco,core_area_um2,6.92674e+06
mda_top_eco,die_area_um2,6.99863e+06
mda_top_eco,excepted_endpoints,0
mda_top_eco,exceptions,4
mda_top_eco,hold_slack_ns,0.103247
mda_top_eco,lane_throughput,1
mda_top_eco,period_ns,6.666
mda_top_eco,power_mw,156.431
mda_top_eco,setup_slack_ns,0.131728
mda_top_eco,synth_cells,22141
mda_top_eco,timed_endpoints,16460
mda_top_eco,wire_length_um,1.80084e+06
