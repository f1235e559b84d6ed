name,figure,value
rsu,bench_burst_cycles_per_16,19
rsu,bench_fill_to_first_beat_cycles,22
rsu,bench_flush_128_bins_cycles,225
rsu,bench_records_per_kcycle,3625
rsu,bench_workload_end_ns,19238
rsu,bench_workload_start_ns,1058
rsu,cell_area_um2,8849.89
rsu,core_area_um2,17753.4
rsu,die_area_um2,19250.5
rsu,excepted_endpoints,1184
rsu,exceptions,10
rsu,hold_slack_ns,0.008845
rsu,max_delays_ns,5.909
rsu,period_ns,0.909
rsu,power_mw,93.085
rsu,setup_slack_ns,0.074083
rsu,synth_cells,48199
rsu,timed_endpoints,62552
rsu,wire_length_um,350162
