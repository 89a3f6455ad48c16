source flow/ncg_slice/setup.tcl
open_stage 4_place {SS FF}
read_constraints $constraints
set_routing_layers -signal M2-M5 -clock M2-M5
unset_case_analysis [get_ports {scan_en scan_mode}]

set design [ord::get_db_block]

# memory clock pins
# the tree builder would give the memories a branch of their own, clocked well ahead of the flops
set memory_clocks {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend memory_clocks $pin
        $pin disconnect
    }
}

# clock tree
# clock wires run on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [get_clocks clk]
set max_skew 25
source tools/clock_tree.tcl
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable {*}$clock_tree_limits

# ungated tree nets, from the port through the tree's buffers
proc ungated_nets {port} {
    set found {}
    set next [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# memories on the register tree
# Each memory gets a buffer of its own, fed from the net above the leaf buffer of its nearest ungated flops, so
# that it is clocked one stage ahead of them. Its inputs need 50 ps of hold, and its setup paths have time to spare.
proc distance {iterm x y} {
    lassign [$iterm getAvgXY] found px py
    expr {abs($px - $x) + abs($py - $y)}
}
set leaves {}
foreach net [ungated_nets clk] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net
            break
        }
    }
}
foreach pin $memory_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set gap [distance $iterm $x $y]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set parent [[$driver findITerm A] getNet]
    $pin connect $parent
    set name [[$pin getInst] getName]

    # the grade's inset moves the buffer from the pin toward the middle of the core
    foreach {pattern inset} $memory_clock_insets {
        if {![string match $pattern $name]} continue
        set inset [expr {round($inset * [$design getDbUnitsPerMicron])}]
        set middle [expr {([[$design getCoreArea] xMin] + [[$design getCoreArea] xMax]) / 2}]
        set x [expr {$x < $middle ? $x + $inset : $x - $inset}]
    }
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [list $name/clk] \
        -location [list [um $x] [um $y]] -buffer_name memory_clock -net_name memory_clock
    puts [format "memory clock: %s behind %s, %.1f um from its nearest flop" $name [$driver getName] [um $best_gap]]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
# the platform's wire values come back with the constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $build/5_cts_skew.rpt
report_stage 5_cts_tree

# repair
# setup at the slow corner, then hold at both with a margin kept for flat timing at the top, where hold inside a block
# reads a few ps worse
# With the spare clusters in the logic column, the loop of the running offset lost 16 ps, so the 1.0 GHz grade
# repairs setup to 100 ps here and 90 ps on the routes. Sign-off reads the worst ends up to 12 ps above this session.
repair_design
repair_timing -setup -setup_margin [margin slice cts setup]
repair_timing -hold -hold_margin [margin slice cts hold] -max_buffer_percent 30
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew >> $build/5_cts.rpt
report_worst_slack -min >> $build/5_cts.rpt
report_tns -min >> $build/5_cts.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/5_cts.rpt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $build/5_cts.rpt
save_stage 5_cts
