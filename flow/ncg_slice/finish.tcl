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

# the router's own extraction, for the hand-off set; the timing reports read sign-off's (report.tcl)
extract_wires $build/6_final.spef
