source flow/ncg_slice/setup.tcl
open_stage 5_eco {SS FF}
set ::clock_tree_built 1
read_constraints $constraints

# fill
# plain fillers of each flavour, so that every gap keeps its neighbours' implant, and no decap cells, which can
# break the spacing of routed wires
set fillers [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
filler_placement $fillers
global_connect
check_placement

# the database goes out before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/6_final.v

# extracted timing at both corners
# The constraints are read again on the extracted wires, so that the port budgets count from the register that
# sign-off picks, and the wires once more for the port loads.
extract_wires $build/6_final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final.spef
}
read_constraints $constraints
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final.spef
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
