name,figure,value
pcu_lane,bench_frame_cycles,1088
pcu_lane,bench_wells_per_frame,1024
pcu_lane,bench_window_full_end_ns,13076
pcu_lane,bench_window_full_start_ns,6078
pcu_lane,bench_window_idle_end_ns,32957
pcu_lane,bench_window_idle_start_ns,30201
pcu_lane,cell_area_um2,9084.07
pcu_lane,core_area_um2,32264.5
pcu_lane,die_area_um2,33854.5
pcu_lane,excepted_endpoints,32
pcu_lane,exceptions,3
pcu_lane,hold_slack_ns,0.00265
pcu_lane,period_ns,0.919
pcu_lane,power_mw,70.4892
pcu_lane,setup_slack_ns,0.009467
pcu_lane,synth_cells,55613
pcu_lane,timed_endpoints,51674
pcu_lane,wire_length_um,330537
pcu_top,bench_frame_cycles,1088
pcu_top,bench_wells_per_frame,1024
pcu_top,bench_window_full_end_ns,13076
pcu_top,bench_window_full_start_ns,6078
pcu_top,bench_window_idle_end_ns,32957
pcu_top,bench_window_idle_start_ns,30201
pcu_top,cell_area_um2,3437.1
pcu_top,core_area_um2,224905
pcu_top,die_area_um2,227084
pcu_top,excepted_endpoints,1104
pcu_top,exceptions,6
pcu_top,hold_slack_ns,0.001915
pcu_top,max_delays_ns,0.919
pcu_top,period_ns,0.919
pcu_top,power_mw,437.234
pcu_top,setup_slack_ns,0.005046
pcu_top,synth_cells,17122
pcu_top,timed_endpoints,27309
pcu_top,wire_length_um,299754
