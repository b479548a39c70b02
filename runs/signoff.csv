name,figure,value
pac,bench_accept_latency_cycles,7
pac,bench_clip_lane_cycles_per_vertex,4.1649
pac,bench_list_triangles_per_cycle,0.3333
pac,bench_long_clip_lane_cycles_per_vertex,4.7211
pac,bench_restart_triangles_per_cycle,0.3362
pac,bench_strip_triangles_per_cycle,1
pac,cell_area_um2,13062.2
pac,core_area_um2,29989.6
pac,die_area_um2,30943.4
pac,excepted_endpoints,858
pac,exceptions,12
pac,hold_slack_ns,0.010709
pac,max_delays_ns,1.176
pac,period_ns,1.176
pac,power_mw,70.5707
pac,setup_slack_ns,0.029325
pac,synth_cells,69520
pac,timed_endpoints,69648
pac,wire_length_um,682551
