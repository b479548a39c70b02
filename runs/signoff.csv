name,figure,value
pac,bench_accept_latency_cycles,7
pac,bench_clip_lane_cycles_per_vertex,3.8405
pac,bench_list_triangles_per_cycle,0.3333
pac,bench_long_clip_lane_cycles_per_vertex,4.4614
pac,bench_restart_triangles_per_cycle,0.3362
pac,bench_strip_triangles_per_cycle,1
pac,cell_area_um2,12698.9
pac,core_area_um2,29050.8
pac,die_area_um2,29989.6
pac,excepted_endpoints,862
pac,exceptions,11
pac,hold_slack_ns,0.010474
pac,max_delays_ns,1.176
pac,period_ns,1.176
pac,power_mw,68.5511
pac,setup_slack_ns,0.04108
pac,synth_cells,66213
pac,timed_endpoints,87665
pac,wire_length_um,667311
pac2,bench_accept_latency_cycles,8
pac2,bench_clip_lane_cycles_per_vertex,4.0251
pac2,bench_list_triangles_per_cycle,0.3333
pac2,bench_long_clip_lane_cycles_per_vertex,4.6261
pac2,bench_restart_triangles_per_cycle,0.3362
pac2,bench_strip_triangles_per_cycle,1
pac2,cell_area_um2,19472.7
pac2,core_area_um2,41859.3
pac2,die_area_um2,42984.7
pac2,excepted_endpoints,860
pac2,exceptions,11
pac2,hold_slack_ns,0.009353
pac2,max_delays_ns,1.176
pac2,period_ns,1.176
pac2,power_mw,102.048
pac2,setup_slack_ns,0.039475
pac2,synth_cells,102859
pac2,timed_endpoints,126656
pac2,wire_length_um,1.12459e+06
pac_eco_a,bench_accept_latency_cycles,7
pac_eco_a,bench_clip_lane_cycles_per_vertex,4.1649
pac_eco_a,bench_list_triangles_per_cycle,0.3333
pac_eco_a,bench_long_clip_lane_cycles_per_vertex,4.7211
pac_eco_a,bench_restart_triangles_per_cycle,0.3362
pac_eco_a,bench_strip_triangles_per_cycle,1
pac_eco_a,cell_area_um2,12515.1
pac_eco_a,core_area_um2,29050.8
pac_eco_a,die_area_um2,29989.6
pac_eco_a,excepted_endpoints,862
pac_eco_a,exceptions,11
pac_eco_a,hold_slack_ns,0.010728
pac_eco_a,max_delays_ns,1.176
pac_eco_a,period_ns,1.176
pac_eco_a,power_mw,68.0185
pac_eco_a,setup_slack_ns,0.025613
pac_eco_a,synth_cells,64776
pac_eco_a,timed_endpoints,87219
pac_eco_a,wire_length_um,662563
