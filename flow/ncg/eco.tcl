source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
open_top_corners 5_route
set ::clock_tree_built 1
read_layout_constraints
set design [ord::get_db_block]

# drivers of slow edges
# A few feed-through wires, which placement holds against buffering, came out longer on the routes than the
# repair on global routes foresaw. Their drivers, and any other whose load sees a slew over its limit on the
# extracted routes, take the largest cell of their kind in the same flavour. Where the driver is that cell
# already, a repeater of the same flavour goes halfway to the load, and both halves stay held.
set largest {INV INVx13 BUF BUFx16f}
set resized {}
set repeaters {}
set file [open $build/5_route_slew.rpt]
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

# hold on extracted wires
# The repair on global routes leaves a few picoseconds of hold to the detailed routes, so paths that come out
# under 8 ps on the extracted wires get delay cells here. Sign-off extracts again, and the margin covers that.
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
set before {}
foreach inst [$design getInsts] {
    dict set before [$inst getName] 1
}
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
set_dont_use $delay_cells
set added {}
foreach inst [$design getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
puts "eco: [llength $added] hold buffers"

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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/5_eco_drc.rpt -verbose 1
save_stage 5_eco
puts "eco: [llength $resized] drivers resized, [llength $repeaters] repeaters and [llength $added] hold buffers added"
