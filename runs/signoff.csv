name,figure,value
ncg,bench_cycles,17961
ncg,bench_flat_value_beats_per_100_cycles,49
ncg,bench_output_beat_pct,100
ncg,bench_output_lane_fill_pct,100
ncg,bench_workload_window_end_ns,12590
ncg,bench_workload_window_start_ns,8590
ncg,cell_area_um2,3953.15
ncg,core_area_um2,132782
ncg,die_area_um2,132782
ncg,die_aspect_ratio,1.07117
ncg,excepted_endpoints,692
ncg,exceptions,16
ncg,hold_slack_ns,0.010057
ncg,max_delays_ns,32
ncg,period_ns,1
ncg,power_mw,170.117
ncg,setup_slack_ns,0.07956
ncg,synth_cells,12904
ncg,timed_endpoints,29047
ncg,wire_length_um,779036
ncg_1100,bench_cycles,18110
ncg_1100,bench_flat_value_beats_per_100_cycles,49
ncg_1100,bench_output_beat_pct,100
ncg_1100,bench_output_lane_fill_pct,100
ncg_1100,bench_workload_window_end_ns,11261
ncg_1100,bench_workload_window_start_ns,7621
ncg_1100,cell_area_um2,3893.09
ncg_1100,core_area_um2,132782
ncg_1100,die_area_um2,132782
ncg_1100,die_aspect_ratio,1.07117
ncg_1100,excepted_endpoints,692
ncg_1100,exceptions,16
ncg_1100,hold_slack_ns,0.010047
ncg_1100,max_delays_ns,31.818
ncg_1100,period_ns,0.909
ncg_1100,power_mw,186.128
ncg_1100,setup_slack_ns,0.037771
ncg_1100,synth_cells,13108
ncg_1100,timed_endpoints,29053
ncg_1100,wire_length_um,777492
ncg_rev2,bench_cycles,17961
ncg_rev2,bench_flat_value_beats_per_100_cycles,49
ncg_rev2,bench_output_beat_pct,100
ncg_rev2,bench_output_lane_fill_pct,100
ncg_rev2,bench_workload_window_end_ns,12590
ncg_rev2,bench_workload_window_start_ns,8590
ncg_rev2,cell_area_um2,3953.15
ncg_rev2,core_area_um2,132782
ncg_rev2,die_area_um2,132782
ncg_rev2,die_aspect_ratio,1.07117
ncg_rev2,excepted_endpoints,692
ncg_rev2,exceptions,16
ncg_rev2,hold_slack_ns,0.010057
ncg_rev2,max_delays_ns,32
ncg_rev2,period_ns,1
ncg_rev2,power_mw,170.118
ncg_rev2,setup_slack_ns,0.079643
ncg_rev2,synth_cells,12892
ncg_rev2,timed_endpoints,29049
ncg_rev2,wire_length_um,779513
ncg_slice,bench_cycles,17961
ncg_slice,bench_flat_value_beats_per_100_cycles,49
ncg_slice,bench_output_beat_pct,100
ncg_slice,bench_output_lane_fill_pct,100
ncg_slice,bench_workload_window_end_ns,12590
ncg_slice,bench_workload_window_start_ns,8590
ncg_slice,cell_area_um2,2111.49
ncg_slice,core_area_um2,11430.7
ncg_slice,die_area_um2,11430.7
ncg_slice,excepted_endpoints,0
ncg_slice,exceptions,4
ncg_slice,hold_slack_ns,0.010114
ncg_slice,period_ns,1
ncg_slice,power_mw,19.15
ncg_slice,setup_slack_ns,0.128724
ncg_slice,slice_height_to_width,2
ncg_slice,synth_cells,9223
ncg_slice,timed_endpoints,14196
ncg_slice,wire_length_um,109033
ncg_slice_1100,bench_cycles,18110
ncg_slice_1100,bench_flat_value_beats_per_100_cycles,49
ncg_slice_1100,bench_output_beat_pct,100
ncg_slice_1100,bench_output_lane_fill_pct,100
ncg_slice_1100,bench_workload_window_end_ns,11261
ncg_slice_1100,bench_workload_window_start_ns,7621
ncg_slice_1100,cell_area_um2,2134.88
ncg_slice_1100,core_area_um2,11430.7
ncg_slice_1100,die_area_um2,11430.7
ncg_slice_1100,excepted_endpoints,0
ncg_slice_1100,exceptions,4
ncg_slice_1100,hold_slack_ns,0.010023
ncg_slice_1100,period_ns,0.909
ncg_slice_1100,power_mw,20.9605
ncg_slice_1100,setup_slack_ns,0.113068
ncg_slice_1100,slice_height_to_width,2
ncg_slice_1100,synth_cells,9232
ncg_slice_1100,timed_endpoints,14194
ncg_slice_1100,wire_length_um,110999
