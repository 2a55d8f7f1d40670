name,figure,value
aesc_lane,bench_frame_cycles,2305
aesc_lane,cell_area_um2,5908.25
aesc_lane,core_area_um2,12506.8
aesc_lane,die_area_um2,12994.6
aesc_lane,excepted_endpoints,0
aesc_lane,exceptions,1
aesc_lane,hold_slack_ns,0.010504
aesc_lane,period_ns,1
aesc_lane,power_mw,31.5379
aesc_lane,setup_slack_ns,0.003511
aesc_lane,synth_cells,42237
aesc_lane,timed_endpoints,23354
aesc_lane,wire_length_um,314874
aesc_top,bench_frame_cycles,2305
aesc_top,cell_area_um2,3576.53
aesc_top,core_area_um2,118426
aesc_top,die_area_um2,120017
aesc_top,excepted_endpoints,348
aesc_top,exceptions,8
aesc_top,hold_slack_ns,0.010415
aesc_top,max_delays_ns,4
aesc_top,period_ns,1
aesc_top,power_mw,263.668
aesc_top,setup_slack_ns,0.012402
aesc_top,synth_cells,24546
aesc_top,timed_endpoints,24582
aesc_top,wire_length_um,371170
