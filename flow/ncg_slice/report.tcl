source flow/ncg_slice/setup.tcl
open_stage 6_final {SS FF}
set ::clock_tree_built 1

# extracted timing at both corners
# The wires are extracted as sign-off extracts them, as for the ECO stage. The constraints are read on the
# extracted wires, so that the port budgets count from the register that sign-off picks, and the wires once
# more for the port loads.
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final_rc.spef
}
read_constraints $constraints
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final_rc.spef
}
report_stage 6_final
set report $build/6_final.rpt
report_clock_skew >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes SS -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes FF -fields {slew cap} -digits 1 >> $report

# functional timing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_stage 6_final_func
