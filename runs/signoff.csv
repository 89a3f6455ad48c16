name,figure,value
ncg_slice,bench_cycles,17961
ncg_slice,bench_output_beat_pct,100
ncg_slice,bench_output_lane_fill_pct,100
ncg_slice,bench_workload_window_end_ns,12590
ncg_slice,bench_workload_window_start_ns,8590
ncg_slice,cell_area_um2,2082.02
ncg_slice,core_area_um2,11430.7
ncg_slice,die_area_um2,11430.7
ncg_slice,excepted_endpoints,0
ncg_slice,exceptions,4
ncg_slice,hold_slack_ns,0.009409
ncg_slice,period_ns,1
ncg_slice,power_mw,19.0801
ncg_slice,setup_slack_ns,0.091955
ncg_slice,slice_height_to_width,2
ncg_slice,synth_cells,9223
ncg_slice,timed_endpoints,14170
ncg_slice,wire_length_um,109553
