source flow/ncg_slice/setup.tcl
open_stage 5_cts {SS FF}
set ::clock_tree_built 1
read_constraints $constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
# the platform's wire values come back with the constraints
set_wire_rc -clock -layer M5

# global route
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage 5_global_route_before

# repair on the global routes
# setup margin as at the tree, hold margin for flat timing at the top
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [margin slice route setup]
repair_timing -hold -hold_margin [margin slice route hold] -max_buffer_percent 30
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route
report_clock_skew >> $build/5_global_route.rpt
report_worst_slack -min >> $build/5_global_route.rpt
report_tns -min >> $build/5_global_route.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/5_global_route.rpt

# antennas
# the kit's technology LEF states no antenna rules and the library has no diode, so this only confirms that
check_antennas

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build/5_route_drc.rpt -verbose 1
save_stage 5_route
