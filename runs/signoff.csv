name,figure,value
mda_channel,bench_cycles,4883
mda_channel,bench_events_per_cycle,1
mda_channel,bench_lanes,1
mda_channel,bench_result_interval_cycles,128
mda_channel,bench_traffic_end_ns,32417
mda_channel,bench_traffic_start_ns,2926
mda_channel,cell_area_um2,600724
mda_channel,core_area_um2,1.3739e+06
mda_channel,die_area_um2,1.39246e+06
mda_channel,excepted_endpoints,0
mda_channel,exceptions,4
mda_channel,hold_slack_ns,-0.016088
mda_channel,period_ns,6.666
mda_channel,power_mw,27.8581
mda_channel,setup_slack_ns,-0.121138
mda_channel,synth_cells,31187
mda_channel,timed_endpoints,19216
mda_channel,wire_length_um,2.28427e+06
