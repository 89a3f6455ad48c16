source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
open_top_corners 5_cts
set ::clock_tree_built 1
read_layout_constraints

# pin blockages
# The router would change layer on the pins of the slices and ports themselves, where the vias of neighbouring
# pins break the cut spacing. Blockages 0.5 um to either side of each pin row's edge, within the die, make each
# wire leave its pin on the pin's own layer and change layer where the vias have room: M6 over the M5 rows, and
# M5 over the slices' M4 pins on their west edges. They are taken out once the route is done.
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set die_height [[$design getDieArea] yMax]
lassign [pin_windows] windows west_rows
set span [expr {$dbu / 2}]
set pin_blockages {}
set m5 [[$design getTech] findLayer M5]
set m6 [[$design getTech] findLayer M6]
# The feed-through tracks, at the heights of the ft_in pins, stay open two tracks to each side, because a
# blockage counts as wide metal and needs 72 nm.
set feed_tracks {}
foreach bterm [$design getBTerms] {
    if {![string match ft_in_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend feed_tracks [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clearance [expr {2 * [$m6 getPitch]}]
foreach window $windows {
    lassign $window left bottom right top edge
    set low [expr {max(0, $edge - $span)}]
    set high [expr {min($die_height, $edge + $span)}]
    foreach track [lsort -integer $feed_tracks] {
        if {$track + $clearance <= $low || $track - $clearance >= $high} continue
        if {$track - $clearance > $low} {
            lappend pin_blockages [odb::dbObstruction_create $design $m6 $left $low $right [expr {$track - $clearance}]]
        }
        set low [expr {$track + $clearance}]
    }
    if {$low < $high} {
        lappend pin_blockages [odb::dbObstruction_create $design $m6 $left $low $right $high]
    }
}
dict for {name ys} $west_rows {
    set box [[$design findInst $name] getBBox]
    lappend pin_blockages [odb::dbObstruction_create $design $m5 [expr {[$box xMin] - $span}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $dbu}] [expr {[$box xMin] + $span}] [expr {[tcl::mathfunc::max {*}$ys] + $dbu}]]
}

# global route
# M8 and M9 carry power alone. The slices close M1 to M5 over their outlines, so wires cross them on M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they
# are read, so they are read again on the routed tree rather than on the tree without wires.
read_layout_constraints
estimate_parasitics -global_routing
report_stage 5_global_route_before

# repair on the global routes
# Limits of slew, load and fanout on the routed lengths, then setup at SS, then hold at both corners with a
# margin for the detailed routes. Setup is repaired with room above zero (80 ps at 1.0 GHz), so that the hold cells that the port inputs need
# find the setup slack that they take: with 5 ps, one request input came out at 7 ps. Setup repair ends with a
# hold pass of its own, so both take the same hold settings. The delay cells, which the platform keeps out of
# every other step, serve hold alone: at FF the largest gives 2.6 times a BUFx2's delay in 1.4 times its area.
global_route -start_incremental
repair_design
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
class_margins on
repair_timing -setup -setup_margin [margin top route setup] -skip_buffer_removal {*}$hold_repair_options
class_margins off
repair_timing -hold -hold_margin [margin top route hold] -max_buffer_percent 30 {*}$hold_repair_options
set_dont_use $delay_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route
set report $build/5_global_route.rpt
report_clock_skew >> $report
report_slice_clocks $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# antennas
# the kit's technology LEF states no antenna rules, so this only confirms that
check_antennas

# feed-through wires on their tracks, held as special nets through detailed routing
source flow/ncg/feedthrough.tcl

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_route_drc.rpt -verbose 1

# a second call goes on from the first one's wires
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_route_drc.rpt -verbose 1
foreach blockage $pin_blockages {
    odb::dbObstruction_destroy $blockage
}

# The feed-through wires become ordinary routed wires again, and a last pass checks them with the rest.
release_feed_through
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_route_drc_released.rpt -verbose 1
save_stage 5_route

# slews on extracted wires, for the ECO stage
# The database is saved first, because extraction drops the router's patches.
extract_wires $build/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
report_check_types -max_slew -violators > $build/5_route_slew.rpt
