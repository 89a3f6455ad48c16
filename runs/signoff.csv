name,figure,value
ncg,bench_cycles,17961
ncg,bench_flat_value_beats_per_100_cycles,49
ncg,bench_output_beat_pct,100
ncg,bench_output_lane_fill_pct,100
ncg,bench_workload_window_end_ns,12590
ncg,bench_workload_window_start_ns,8590
ncg,cell_area_um2,3889.23
ncg,core_area_um2,132782
ncg,die_area_um2,132782
ncg,die_aspect_ratio,1.07117
ncg,excepted_endpoints,692
ncg,exceptions,16
ncg,hold_slack_ns,0.009975
ncg,max_delays_ns,32
ncg,period_ns,1
ncg,power_mw,169.865
ncg,setup_slack_ns,0.049506
ncg,synth_cells,12923
ncg,timed_endpoints,29043
ncg,wire_length_um,783463
ncg_1100,bench_cycles,18110
ncg_1100,bench_flat_value_beats_per_100_cycles,49
ncg_1100,bench_output_beat_pct,100
ncg_1100,bench_output_lane_fill_pct,100
ncg_1100,bench_workload_window_end_ns,11261
ncg_1100,bench_workload_window_start_ns,7621
ncg_1100,cell_area_um2,3974.07
ncg_1100,core_area_um2,132782
ncg_1100,die_area_um2,132782
ncg_1100,die_aspect_ratio,1.07117
ncg_1100,excepted_endpoints,692
ncg_1100,exceptions,16
ncg_1100,hold_slack_ns,0.010028
ncg_1100,max_delays_ns,31.818
ncg_1100,period_ns,0.909
ncg_1100,power_mw,186.005
ncg_1100,setup_slack_ns,0.04879
ncg_1100,synth_cells,12913
ncg_1100,timed_endpoints,29051
ncg_1100,wire_length_um,775069
ncg_rev2,bench_cycles,17961
ncg_rev2,bench_flat_value_beats_per_100_cycles,49
ncg_rev2,bench_output_beat_pct,100
ncg_rev2,bench_output_lane_fill_pct,100
ncg_rev2,bench_workload_window_end_ns,12590
ncg_rev2,bench_workload_window_start_ns,8590
ncg_rev2,cell_area_um2,3992.44
ncg_rev2,core_area_um2,132782
ncg_rev2,die_area_um2,132782
ncg_rev2,die_aspect_ratio,1.07117
ncg_rev2,excepted_endpoints,692
ncg_rev2,exceptions,16
ncg_rev2,hold_slack_ns,0.009189
ncg_rev2,max_delays_ns,32
ncg_rev2,period_ns,1
ncg_rev2,power_mw,170.101
ncg_rev2,setup_slack_ns,0.069225
ncg_rev2,synth_cells,12897
ncg_rev2,timed_endpoints,29057
ncg_rev2,wire_length_um,779493
ncg_slice,bench_cycles,17961
ncg_slice,bench_flat_value_beats_per_100_cycles,49
ncg_slice,bench_output_beat_pct,100
ncg_slice,bench_output_lane_fill_pct,100
ncg_slice,bench_workload_window_end_ns,12590
ncg_slice,bench_workload_window_start_ns,8590
ncg_slice,cell_area_um2,2098.67
ncg_slice,core_area_um2,11430.7
ncg_slice,die_area_um2,11430.7
ncg_slice,excepted_endpoints,0
ncg_slice,exceptions,4
ncg_slice,hold_slack_ns,0.010095
ncg_slice,period_ns,1
ncg_slice,power_mw,19.1288
ncg_slice,setup_slack_ns,0.149377
ncg_slice,slice_height_to_width,2
ncg_slice,synth_cells,9226
ncg_slice,timed_endpoints,14202
ncg_slice,wire_length_um,109779
ncg_slice_1100,bench_cycles,18110
ncg_slice_1100,bench_flat_value_beats_per_100_cycles,49
ncg_slice_1100,bench_output_beat_pct,100
ncg_slice_1100,bench_output_lane_fill_pct,100
ncg_slice_1100,bench_workload_window_end_ns,11261
ncg_slice_1100,bench_workload_window_start_ns,7621
ncg_slice_1100,cell_area_um2,2118.63
ncg_slice_1100,core_area_um2,11430.7
ncg_slice_1100,die_area_um2,11430.7
ncg_slice_1100,excepted_endpoints,0
ncg_slice_1100,exceptions,4
ncg_slice_1100,hold_slack_ns,0.010134
ncg_slice_1100,period_ns,0.909
ncg_slice_1100,power_mw,20.9246
ncg_slice_1100,setup_slack_ns,0.117245
ncg_slice_1100,slice_height_to_width,2
ncg_slice_1100,synth_cells,9251
ncg_slice_1100,timed_endpoints,14204
ncg_slice_1100,wire_length_um,109920
