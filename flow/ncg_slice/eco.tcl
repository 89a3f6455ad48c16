source flow/ncg_slice/setup.tcl
open_stage 5_route {SS FF}
set ::clock_tree_built 1

# the route stage's wires, extracted as sign-off extracts them
# They come before the constraints, so that the port budgets count from the register nearest the mean clock
# arrival on the extracted tree, as in sign-off, and again after them, so that the port loads reach them.
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route_rc.spef
}
read_constraints $constraints
source tools/repair.tcl
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route_rc.spef
}
set design [ord::get_db_block]
report_stage 5_eco_before
report_worst_slack -min >> $build/5_eco_before.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/5_eco_before.rpt

set before {}
foreach inst [$design getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew, load and fanout limits on the extracted wires
repair_design

# setup at SS, with the margin that the route stage kept
repair_timing -setup -setup_margin [margin slice eco setup] -skip_buffer_removal

# hold at both corners
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone, so the ends keep 10 ps
# here, which also covers sign-off's own choice of reference register at each corner (under 1 ps). Only delay
# cells are used, and only where an end misses that margin.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin [margin slice eco hold] {*}$hold_repair_options
set_dont_use $delay_cells

set moved {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { lappend moved $name }
}
puts "eco: [llength $moved] cells added or resized"

# Only the added and resized cells move: the rest stay locked through legalization.
set locked {}
foreach inst [$design getInsts] {
    if {[$inst getName] in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# the nets of the added and resized cells, routed again
global_route -start_incremental
foreach name $moved {
    foreach iterm [[$design findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $build/5_eco_drc.rpt -verbose 1
save_stage 5_eco
