source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
# The first round starts from the routes. A grade may time its result again on a fresh extraction and repair
# what the first round's own cells and wires took, as a second round.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set start [expr {$round == 1 ? "5_route" : "5_eco"}]
set finish [expr {$round == 1 ? "5_eco" : "5_eco$round"}]
open_top_corners $start
set ::clock_tree_built 1

# extracted wires first
# The wires are extracted as sign-off extracts them. They come before the constraints, so that the port budgets
# count from the register nearest the mean clock arrival on the extracted tree, as sign-off picks it: picked on
# a tree without wires, it put the port inputs' hold 8 ps off. They are read again so that the port loads reach
# them.
foreach corner $corners {
    read_spef -corner $corner $build/${start}_rc.spef
}
read_layout_constraints
foreach corner $corners {
    read_spef -corner $corner $build/${start}_rc.spef
}
set design [ord::get_db_block]
write_end_slacks $build/${finish}_setup_start.tsv max
write_end_slacks $build/${finish}_hold_start.tsv min

# drivers of slow edges
# A few feed-through wires, which placement holds against buffering, came out longer on the routes than the
# repair on global routes foresaw. Their drivers, and any other whose load sees a slew over its limit on the
# extracted routes, take the largest cell of their kind in the same flavour. Where the driver is that cell
# already, a repeater of the same flavour goes halfway to the load, and both halves stay held.
set largest {INV INVx13 BUF BUFx16f}
set resized {}
set repeaters {}
if {$round > 1} { report_check_types -max_slew -violators > $build/${start}_slew.rpt }
set file [open $build/${start}_slew.rpt]
set lines [split [read $file] \n]
close $file
foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> load pin]} continue
    set load_inst [$design findInst [string map {[ \\[ ] \\]} $load]]
    set net [[$load_inst findITerm $pin] getNet]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x\S+_ASAP7_75t_(\S+)$} $master -> kind flavour]} continue
        set target [dict get $largest $kind]_ASAP7_75t_$flavour
        if {[$inst getName] in $resized} continue
        if {$target ne $master} {
            puts "eco: [$inst getName] from $master to $target for $load/$pin"
            $inst swapMaster [[ord::get_db] findMaster $target]
            lappend resized [$inst getName]
            continue
        }
        lassign [$inst getLocation] driver_x driver_y
        lassign [$load_inst getLocation] load_x load_y
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set repeater [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$flavour -load_pins [get_pins $load/$pin] \
            -location [list [microns [expr {($driver_x + $load_x) / 2}]] [microns [expr {($driver_y + $load_y) / 2}]]] \
            -buffer_name eco_repeater -net_name eco_repeater]
        foreach iterm [[$design findInst [get_full_name $repeater]] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch $held }
        }
        puts "eco: repeater [get_full_name $repeater] halfway from [$inst getName] to $load/$pin"
        lappend repeaters [get_full_name $repeater]
    }
}

# setup on extracted wires
# The same margin as on the global routes, so that the hold cells below find the setup slack that they take.
set before {}
foreach inst [$design getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set step [expr {$round == 1 ? "eco" : "eco$round"}]
class_margins on
repair_timing -setup -setup_margin [margin top $step setup] -skip_buffer_removal {*}$hold_repair_options
class_margins off
write_end_slacks $build/${finish}_setup_before_hold.tsv max

# hold on extracted wires
# The repair on global routes leaves a few picoseconds of hold to the detailed routes, so paths that come out
# under the hold margin (10 ps) on the extracted wires get delay cells here. Sign-off picks its reference register at each corner,
# within 0.8 ps of the one picked here for both, and the ECO's own wires are not extracted again, so 10 ps
# leaves sign-off at least 5 ps.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin [margin top $step hold] {*}$hold_repair_options
set_dont_use $delay_cells
write_end_slacks $build/${finish}_setup_after_hold.tsv max
write_end_slacks $build/${finish}_hold_after_hold.tsv min
set added {}
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName] && $name ni $resized} {
        lappend resized $name
    }
}
puts "eco: [llength $added] cells added by repair"

# Only the resized and added cells move: the rest stay locked through legalization.
set moved [concat $resized $repeaters $added]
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

# the nets of the resized and added cells, routed again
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/${finish}_drc.rpt -verbose 1
save_stage $finish
puts "eco: [llength $resized] cells resized, [llength $repeaters] repeaters and [llength $added] cells added"
