name,figure,value
pac,bench_accept_latency_cycles,7
pac,bench_clip_lane_cycles_per_vertex,4.1649
pac,bench_list_triangles_per_cycle,0.3333
pac,bench_long_clip_lane_cycles_per_vertex,4.7211
pac,bench_restart_triangles_per_cycle,0.3362
pac,bench_strip_triangles_per_cycle,1
pac,cell_area_um2,12515.1
pac,core_area_um2,29050.8
pac,die_area_um2,29989.6
pac,excepted_endpoints,862
pac,exceptions,11
pac,hold_slack_ns,0.010728
pac,max_delays_ns,1.176
pac,period_ns,1.176
pac,power_mw,68.017
pac,setup_slack_ns,0.02552
pac,synth_cells,64797
pac,timed_endpoints,87217
pac,wire_length_um,662479
