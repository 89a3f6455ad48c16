source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
open_top_corners 4_place
read_layout_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set design [ord::get_db_block]

# pin rows
# Where a top M5 strap ran over a pin of a slice or a port, or ended 1.3 um from it, a wire had to climb to M6
# on the pin itself. In front of each pin row the straps now stop short of the edge, by 5 um at the slices and
# 2 um at the die's edge, and go with their via stacks where less than 2 um would be left. Only straps within
# 0.2 um of a pin are cut, so the rails beside them keep their feed.
set dbu [$design getDbUnitsPerMicron]
set die_height [[$design getDieArea] yMax]
set shortest [expr {2 * $dbu}]
set m5 [[$design getTech] findLayer M5]
lassign [pin_windows] windows

# straps cut back over the pins
set removed {}
foreach net {VDD VSS} {
    foreach swire [[$design findNet $net] getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $m5 || [$strap dx] > [$strap dy]} continue
            set cuts {}
            foreach window $windows {
                lassign $window left bottom right top
                if {[$strap xMax] <= $left || [$strap xMin] >= $right} continue
                if {[$strap yMax] <= $bottom || [$strap yMin] >= $top} continue
                lappend cuts [list [expr {max($bottom, [$strap yMin])}] [expr {min($top, [$strap yMax])}]]
            }
            if {![llength $cuts]} continue
            set pieces {}
            set start [$strap yMin]
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut low high
                if {$low - $start >= $shortest} {
                    lappend pieces [list $start $low]
                    lappend removed [list [$strap xMin] $low [$strap xMax] $high]
                } else {
                    lappend removed [list [$strap xMin] $start [$strap xMax] $high]
                }
                set start [expr {max($start, $high)}]
            }
            if {[$strap yMax] - $start >= $shortest} {
                lappend pieces [list $start [$strap yMax]]
            } else {
                lappend removed [list [$strap xMin] $start [$strap xMax] [$strap yMax]]
            }
            set left [$strap xMin]
            set right [$strap xMax]
            set type [$strap getWireShapeType]
            odb::dbSBox_destroy $strap
            foreach piece $pieces {
                odb::dbSBox_create $swire $m5 $left [lindex $piece 0] $right [lindex $piece 1] $type
            }
        }
    }
}

# the via stacks and pads of the removed pieces
set shapes 0
foreach net {VDD VSS} {
    foreach swire [[$design findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set cut [$shape getBlockVia]
                if {$cut eq "NULL"} { set cut [$shape getTechVia] }
                set layer [[$cut getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M2 M3 M4 M5 M6 M7} || (![$shape isVia] && $layer in {M2 M5})} continue
            set x [$shape xCenter]
            set y [$shape yCenter]
            foreach region $removed {
                lassign $region left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    odb::dbSBox_destroy $shape
                    incr shapes
                    break
                }
            }
        }
    }
}
puts "pin rows: [llength $windows], [llength $removed] pieces of M5 strap and $shapes vias and pads cleared in front of them"
check_supplies

# The 586 ports along the north edge stand 0.096 um apart, so no strap reaches the top rows between them, and
# cells there would draw their current along the rails alone. The rows in front of the die's pin rows take no
# cells but the fixed taps, which stand in gaps of the blockages. The finish stage takes the blockages out
# before fill.
set keep_out {}
foreach window $windows {
    if {[lindex $window 4] == 0 || [lindex $window 4] == $die_height} { lappend keep_out $window }
}
set taps {}
foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach window $keep_out {
        lassign $window left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            dict lappend taps $window [list [$box xMin] [$box xMax]]
        }
    }
}
foreach window $keep_out {
    lassign $window left bottom right top
    set start $left
    set fixed [expr {[dict exists $taps $window] ? [dict get $taps $window] : {}}]
    foreach span [lsort -integer -index 0 $fixed] {
        if {[lindex $span 0] > $start} { odb::dbBlockage_create $design $start $bottom [lindex $span 0] $top }
        set start [expr {max($start, [lindex $span 1])}]
    }
    if {$right > $start} { odb::dbBlockage_create $design $start $bottom $right $top }
}
detailed_placement
check_placement

# slice clock pins
# The slices get a trunk of their own below, so the tree builder sees only the top's registers.
set slice_pins {}
foreach inst [slices] {
    set pin [$inst findITerm clk]
    lappend slice_pins $pin
    $pin disconnect
}

# register trees
set_max_transition 60 -clock_path [get_clocks {clk reg_clk}]
set max_skew 25
source tools/clock_tree.tcl
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable {*}$clock_tree_limits

# scan chains by leaf
# A shift path between flops on different leaves misses hold by the skew and the derates of both clock paths,
# so each chain now visits the flops of one leaf one after the other: the leaves in the order in which the
# placed chain first reached them, and the flops of a leaf in their placed order. The first and the last flop
# keep their places, and with them the chain's ways in from and out to its ports.
proc next_in_chain {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend through [$output getNet] }
                }
            }
        }
        set nets $through
    }
    return ""
}
set relinked 0
set chains_relinked 0
foreach bterm [$design getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set first [next_in_chain [$bterm getNet]]
    if {$first eq ""} continue
    set order [list $first]
    while {[set next [next_in_chain [[[lindex $order end] findITerm QN] getNet]]] ne ""} {
        lappend order $next
    }
    set last [lindex $order end]
    set groups {}
    foreach flop [lrange $order 0 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set reordered [concat {*}[dict values $groups] [list $last]]
    set previous [[[lindex $reordered 0] findITerm QN] getNet]
    foreach flop [lrange $reordered 1 end] {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr relinked
        }
        set previous [[$flop findITerm QN] getNet]
    }
    incr chains_relinked
}
puts "scan chains by leaf: $relinked links changed on $chains_relinked chains"

# slice trunk
# From the clk pin at the south edge one branch runs along the south band to the south row, and one up the
# central channel to the middle channel and along it to the north row. Each branch splits west and east, one
# buffer between each pair of slices, and each slice pin has a buffer of its own just below it.
set port_net [[$design findBTerm clk] getNet]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name input x y} {
    global design buffer trunk_cells trunk_nets
    set inst [odb::dbInst_create $design $buffer $name]
    set dbu [$design getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $design ${name}_out]
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    return $output
}
proc pin_x {inst} {
    set box [$inst getBBox]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set port_box [[lindex [[$design findBTerm clk] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set north_edge [microns [[[lindex [slices] 4] getBBox] yMin]]
set root [trunk_buffer clock_trunk $port_net $trunk_x 2.0]
set branches [list south [trunk_buffer clock_south $root $trunk_x 6.0]]
set centre [trunk_buffer clock_centre_1 $root $trunk_x [expr {$north_edge / 2}]]
lappend branches north [trunk_buffer clock_centre_2 $centre $trunk_x [expr {$north_edge - 5.0}]]
set rows [list south [lrange [slices] 0 3] north [lrange [slices] 4 7]]
foreach {row branch} $branches {
    set pins_y [expr {[microns [[[lindex [dict get $rows $row] 0] getBBox] yMin]] - 2.0}]
    foreach side {west east} pair [list [lrange [dict get $rows $row] 0 1] [lrange [dict get $rows $row] 2 3]] {
        set split_x [expr {([pin_x [lindex $pair 0]] + [pin_x [lindex $pair 1]]) / 2}]
        set split [trunk_buffer clock_${row}_$side $branch $split_x [expr {$pins_y - 2.0}]]
        foreach inst $pair {
            regexp {\[([0-9]+)} [$inst getName] -> index
            [$inst findITerm clk] connect [trunk_buffer clock_slice_$index $split [pin_x $inst] $pins_y]
        }
    }
}
global_connect
detailed_placement

# balance
# The north row lies further from the clock pin than the south row, and the top's registers should see the
# clock when the slices' own registers do, the trunk's latency and the slice's insertion from its view added.
# Buffers ahead of the earlier side take up each difference at SS, to within half a buffer's delay.
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc north_late {} {
    set latencies [slice_latencies SS]
    expr {[mean [lrange $latencies 4 7]] - [mean [lrange $latencies 0 3]]}
}
proc slices_late {} {
    expr {[mean [slice_latencies SS]] - [mean_clock_arrival clk SS]}
}
proc balance {late_side loads} {
    global trunk_x design trunk_cells
    set step 25.0
    for {set count 0} {$count < 20} {incr count} {
        set gap [$late_side]
        puts [format "balance: %s by %.1f ps" $late_side $gap]
        if {abs($gap) <= $step / 2} break
        set added [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lindex $loads [expr {$gap < 0}]] \
            -location [list $trunk_x 4.0] -buffer_name clock_delay -net_name clock_delay]
        lappend trunk_cells [$design findInst [get_full_name $added]]
        detailed_placement
        estimate_parasitics -placement
        set step [expr {abs($gap - [$late_side])}]
    }
}
balance north_late [list clock_south/A clock_centre_1/A]
set tree_roots {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne [lindex $trunk_cells 0]} { lappend tree_roots [$inst getName]/[[$iterm getMTerm] getName] }
}
balance slices_late [list $tree_roots clock_trunk/A]
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}
report_clock_skew > $build/5_cts_skew.rpt
report_slice_clocks $build/5_cts_skew.rpt
report_stage 5_cts_tree

# repair
# The limits on the nets that the trees changed, and setup with the trees built. Hold is repaired on the global
# routes, where the wires' delays are close to the final ones.
repair_design
repair_timing -setup -setup_margin [margin top cts setup]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew >> $build/5_cts.rpt
report_slice_clocks $build/5_cts.rpt
report_worst_slack -min >> $build/5_cts.rpt
report_tns -min >> $build/5_cts.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/5_cts.rpt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $build/5_cts.rpt
save_stage 5_cts
