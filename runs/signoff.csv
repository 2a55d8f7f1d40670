name,figure,value
aesc_lane,bench_frame_cycles,2305
aesc_lane,cell_area_um2,5849.12
aesc_lane,core_area_um2,12506.8
aesc_lane,die_area_um2,12994.6
aesc_lane,excepted_endpoints,0
aesc_lane,exceptions,1
aesc_lane,hold_slack_ns,0.006304
aesc_lane,period_ns,1
aesc_lane,power_mw,31.1555
aesc_lane,setup_slack_ns,0.061962
aesc_lane,synth_cells,42158
aesc_lane,timed_endpoints,23354
aesc_lane,wire_length_um,317882
