name,figure,value
anshan_pcl,bench_r1_latency_cycles,34
anshan_pcl,bench_r1_lookups_per_kcycle,1000
anshan_pcl,bench_r2_lookups_per_kcycle,500
anshan_pcl,bench_traffic_end_ns,11447
anshan_pcl,bench_traffic_start_ns,10119
anshan_pcl,cell_area_um2,7738.82
anshan_pcl,core_area_um2,378230
anshan_pcl,die_area_um2,378230
anshan_pcl,excepted_endpoints,1990
anshan_pcl,exceptions,14
anshan_pcl,hold_slack_ns,0.002931
anshan_pcl,max_delays_ns,4.94
anshan_pcl,period_ns,0.69
anshan_pcl,power_mw,599.113
anshan_pcl,setup_slack_ns,0.005222
anshan_pcl,synth_cells,27234
anshan_pcl,timed_endpoints,65304
anshan_pcl,wire_length_um,444937
anshan_pcl-r2,bench_r1_latency_cycles,34
anshan_pcl-r2,bench_r1_lookups_per_kcycle,1000
anshan_pcl-r2,bench_r2_lookups_per_kcycle,500
anshan_pcl-r2,bench_traffic_end_ns,11447
anshan_pcl-r2,bench_traffic_start_ns,10119
anshan_pcl-r2,cell_area_um2,7738.82
anshan_pcl-r2,core_area_um2,378230
anshan_pcl-r2,die_area_um2,378230
anshan_pcl-r2,excepted_endpoints,1990
anshan_pcl-r2,exceptions,14
anshan_pcl-r2,hold_slack_ns,0.002931
anshan_pcl-r2,max_delays_ns,4.94
anshan_pcl-r2,period_ns,0.69
anshan_pcl-r2,power_mw,599.13
anshan_pcl-r2,setup_slack_ns,0.005222
anshan_pcl-r2,synth_cells,27234
anshan_pcl-r2,timed_endpoints,65304
anshan_pcl-r2,wire_length_um,444937
pcl_search,bench_r1_latency_cycles,34
pcl_search,bench_r1_lookups_per_kcycle,1000
pcl_search,bench_r2_lookups_per_kcycle,500
pcl_search,bench_traffic_end_ns,11447
pcl_search,bench_traffic_start_ns,10119
pcl_search,cell_area_um2,7783.15
pcl_search,core_area_um2,72522.8
pcl_search,die_area_um2,73106.6
pcl_search,excepted_endpoints,7200
pcl_search,exceptions,5
pcl_search,hold_slack_ns,0.001275
pcl_search,period_ns,0.69
pcl_search,power_mw,142.631
pcl_search,setup_slack_ns,0.00588
pcl_search,synth_cells,33673
pcl_search,timed_endpoints,62478
pcl_search,wire_length_um,727798
pcl_search-r2,bench_r1_latency_cycles,34
pcl_search-r2,bench_r1_lookups_per_kcycle,1000
pcl_search-r2,bench_r2_lookups_per_kcycle,500
pcl_search-r2,bench_traffic_end_ns,11447
pcl_search-r2,bench_traffic_start_ns,10119
pcl_search-r2,cell_area_um2,7791.09
pcl_search-r2,core_area_um2,72522.8
pcl_search-r2,die_area_um2,73106.6
pcl_search-r2,eco_cells,48
pcl_search-r2,excepted_endpoints,7200
pcl_search-r2,exceptions,5
pcl_search-r2,hold_slack_ns,0.001273
pcl_search-r2,period_ns,0.69
pcl_search-r2,power_mw,142.635
pcl_search-r2,setup_slack_ns,0.007313
pcl_search-r2,synth_cells,33752
pcl_search-r2,timed_endpoints,62510
pcl_search-r2,wire_length_um,728541
