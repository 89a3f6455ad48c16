source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
open_top_corners [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_eco"}]
set ::clock_tree_built 1
read_layout_constraints

# the clock stage's keep-out rows, which fill may take
set design [ord::get_db_block]
foreach blockage [$design getBlockages] {
    odb::dbBlockage_destroy $blockage
}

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
check_antennas -report_file $build/6_final_antennas.rpt

# the router's own extraction, for the hand-off set; the timing reports read sign-off's (report.tcl)
extract_wires $build/6_final.spef
