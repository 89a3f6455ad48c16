source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
source flow/ncg/feedthrough_report.tcl
open_top_corners 6_final
set ::clock_tree_built 1

# extracted timing at both corners
# The wires are extracted as sign-off extracts them, as for the ECO stage. The constraints are read on the
# extracted wires, so that the port budgets count from the register that sign-off picks, and the wires once
# more for the port loads.
foreach corner $corners {
    read_spef -corner $corner $build/6_final_rc.spef
}
read_layout_constraints
foreach corner $corners {
    read_spef -corner $corner $build/6_final_rc.spef
}
report_stage 6_final
set report $build/6_final.rpt
report_clock_skew >> $report
report_slice_clocks $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report

# functional timing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_stage 6_final_func
report_worst_slack -min >> $build/6_final_func.rpt
report_tns -min >> $build/6_final_func.rpt

# feed-through tracks
# They come last, so that a wire off its track stops the stage with every other report written.
set problems [report_feed_through $build/6_final.def $build/6_final_tracks.rpt]
if {$problems} {
    puts "FAIL feed-through tracks: $problems problems, listed in $build/6_final_tracks.rpt"
    exit 1
}
puts "PASS feed-through tracks, in $build/6_final_tracks.rpt"
