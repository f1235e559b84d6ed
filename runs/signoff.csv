name,figure,value
rsu,bench_accept_to_write_cycles,9
rsu,bench_burst_cycles_per_16,19
rsu,bench_fill_to_first_beat_cycles,22
rsu,bench_flush_128_bins_cycles,225
rsu,bench_records_per_kcycle,3625
rsu,bench_workload_end_ns,19238
rsu,bench_workload_start_ns,1058
rsu,block_power_mw,39.7274
rsu,cell_area_um2,9267.66
rsu,core_area_um2,17787.6
rsu,die_area_um2,19289.3
rsu,excepted_endpoints,33106
rsu,exceptions,12
rsu,hold_slack_ns,0.013109
rsu,max_delays_ns,5.909
rsu,period_ns,0.909
rsu,power_mw,63.7274
rsu,setup_slack_ns,0.139427
rsu,synth_cells,48858
rsu,timed_endpoints,79841
rsu,wire_length_um,355847
rsu-compact-eco-trial,bench_accept_to_write_cycles,9
rsu-compact-eco-trial,bench_burst_cycles_per_16,19
rsu-compact-eco-trial,bench_fill_to_first_beat_cycles,22
rsu-compact-eco-trial,bench_flush_128_bins_cycles,225
rsu-compact-eco-trial,bench_records_per_kcycle,3625
rsu-compact-eco-trial,bench_workload_end_ns,19238
rsu-compact-eco-trial,bench_workload_start_ns,1058
rsu-compact-eco-trial,block_power_mw,38.9242
rsu-compact-eco-trial,cell_area_um2,9143.74
rsu-compact-eco-trial,core_area_um2,15899.9
rsu-compact-eco-trial,die_area_um2,17321.5
rsu-compact-eco-trial,excepted_endpoints,32808
rsu-compact-eco-trial,exceptions,12
rsu-compact-eco-trial,hold_slack_ns,0.012499
rsu-compact-eco-trial,max_delays_ns,5.909
rsu-compact-eco-trial,period_ns,0.909
rsu-compact-eco-trial,power_mw,62.9242
rsu-compact-eco-trial,setup_slack_ns,0.063103
rsu-compact-eco-trial,synth_cells,48341
rsu-compact-eco-trial,timed_endpoints,79134
rsu-compact-eco-trial,wire_length_um,345241
rsu-eco-trial,bench_accept_to_write_cycles,9
rsu-eco-trial,bench_burst_cycles_per_16,19
rsu-eco-trial,bench_fill_to_first_beat_cycles,22
rsu-eco-trial,bench_flush_128_bins_cycles,225
rsu-eco-trial,bench_records_per_kcycle,3593
rsu-eco-trial,bench_workload_end_ns,17635
rsu-eco-trial,bench_workload_start_ns,975
rsu-eco-trial,block_power_mw,42.0788
rsu-eco-trial,cell_area_um2,9070.33
rsu-eco-trial,core_area_um2,17787.6
rsu-eco-trial,die_area_um2,19289.3
rsu-eco-trial,excepted_endpoints,32848
rsu-eco-trial,exceptions,12
rsu-eco-trial,hold_slack_ns,0.011303
rsu-eco-trial,max_delays_ns,5.833
rsu-eco-trial,period_ns,0.833
rsu-eco-trial,power_mw,68.4788
rsu-eco-trial,setup_slack_ns,0.058787
rsu-eco-trial,synth_cells,48220
rsu-eco-trial,timed_endpoints,79206
rsu-eco-trial,wire_length_um,363406
rsu_1200,bench_accept_to_write_cycles,9
rsu_1200,bench_burst_cycles_per_16,19
rsu_1200,bench_fill_to_first_beat_cycles,22
rsu_1200,bench_flush_128_bins_cycles,225
rsu_1200,bench_records_per_kcycle,3593
rsu_1200,bench_workload_end_ns,17635
rsu_1200,bench_workload_start_ns,975
rsu_1200,block_power_mw,42.9687
rsu_1200,cell_area_um2,9267.66
rsu_1200,core_area_um2,17787.6
rsu_1200,die_area_um2,19289.3
rsu_1200,excepted_endpoints,33106
rsu_1200,exceptions,12
rsu_1200,hold_slack_ns,0.013109
rsu_1200,max_delays_ns,5.833
rsu_1200,period_ns,0.833
rsu_1200,power_mw,69.3687
rsu_1200,setup_slack_ns,0.063427
rsu_1200,synth_cells,48858
rsu_1200,timed_endpoints,79841
rsu_1200,wire_length_um,355847
rsu_compact,bench_accept_to_write_cycles,9
rsu_compact,bench_burst_cycles_per_16,19
rsu_compact,bench_fill_to_first_beat_cycles,22
rsu_compact,bench_flush_128_bins_cycles,225
rsu_compact,bench_records_per_kcycle,3625
rsu_compact,bench_workload_end_ns,19238
rsu_compact,bench_workload_start_ns,1058
rsu_compact,block_power_mw,38.0173
rsu_compact,cell_area_um2,9110.34
rsu_compact,core_area_um2,15899.9
rsu_compact,die_area_um2,17321.5
rsu_compact,excepted_endpoints,32512
rsu_compact,exceptions,12
rsu_compact,hold_slack_ns,0.013202
rsu_compact,max_delays_ns,5.909
rsu_compact,period_ns,0.909
rsu_compact,power_mw,62.0173
rsu_compact,setup_slack_ns,0.07617
rsu_compact,synth_cells,49102
rsu_compact,timed_endpoints,78950
rsu_compact,wire_length_um,344069
