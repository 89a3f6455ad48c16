set corners {SS FF}

# The slices' views come from the folder that make picks: the routed slice's once it has them.
proc open_top_corners {stage} {
    global build views corners
    read_physical {}
    read_lef $views/ncg_slice.lef
    define_corners {*}$corners
    foreach corner $corners {
        read_timing $corner {} -corner $corner
        read_liberty -corner $corner $views/ncg_slice_$corner.lib
    }
    read_db $build/$stage.odb
}

# Layout leaves the test inputs free, as placement did, so that shift paths get hold repair too. The scan
# enable gets ten clk periods for setup, as shift runs at 10 ns. The chains keep one period, because sign-off's
# functional mode times each scan input to its first flop within it.
proc read_layout_constraints {} {
    global constraints
    read_constraints $constraints
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    set_wire_rc -signal -layers {M4 M5 M6 M7}
    set_wire_rc -clock -layer M5
    source tools/repair.tcl
}

# pin rows
# The pins on the slices' north and south edges, and the ports on the die's, stand on neighbouring M5 tracks.
# Each gets a window {left bottom right top edge} in front of it, 0.2 um wider on each side and 5 um deep at a
# slice or 2 um at the die's edge, and neighbouring windows merge. The slices' M4 pins on their west edges
# come back by slice as {low high} heights.
proc pin_windows {} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set die_height [[$design getDieArea] yMax]
    set reach [expr {round(0.2 * $dbu)}]
    set slice_depth [expr {5 * $dbu}]
    set port_depth [expr {2 * $dbu}]
    set windows {}
    set west_rows {}
    foreach inst [slices] {
        set origin [$inst getBBox]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set left [expr {[$origin xMin] + [$box xMin] - $reach}]
                    set right [expr {[$origin xMin] + [$box xMax] + $reach}]
                    if {[$box yMin] == 0} {
                        set edge [$origin yMin]
                        lappend windows [list $left [expr {$edge - $slice_depth}] $right $edge $edge]
                    } elseif {[$box yMax] == [[$inst getMaster] getHeight]} {
                        set edge [$origin yMax]
                        lappend windows [list $left $edge $right [expr {$edge + $slice_depth}] $edge]
                    } elseif {[$box xMin] == 0} {
                        dict lappend west_rows [$inst getName] [expr {[$origin yMin] + [$box yMin]}] [expr {[$origin yMin] + [$box yMax]}]
                    }
                }
            }
        }
    }
    foreach bterm [$design getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                set left [expr {[$box xMin] - $reach}]
                set right [expr {[$box xMax] + $reach}]
                if {[$box yMin] <= 0} {
                    lappend windows [list $left 0 $right $port_depth 0]
                } elseif {[$box yMax] >= $die_height} {
                    lappend windows [list $left [expr {$die_height - $port_depth}] $right $die_height $die_height]
                }
            }
        }
    }

    # neighbouring pins share one window
    set merged {}
    foreach window [lsort -integer -index 4 [lsort -integer -index 0 $windows]] {
        lassign [lindex $merged end] left bottom right top edge
        if {[llength $merged] && $edge == [lindex $window 4] && $bottom == [lindex $window 1] && [lindex $window 0] <= $right} {
            lset merged end 2 [expr {max($right, [lindex $window 2])}]
        } else {
            lappend merged $window
        }
    }
    set windows $merged
    list $windows $west_rows
}

# insertion delay of the slice's own tree at a given slew on its clk pin, as its timing view states it
proc slice_insertion {corner slew} {
    global views
    set file [open $views/ncg_slice_$corner.lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "the $corner view of the slice states no insertion delay"
    }
    set values [split $values ,]
    if {$template eq "scalar"} { return [lindex $values 0] }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\).*?index_1\("([^"]+)"\)}]
    regexp $pattern $text -> slews
    set slews [split $slews ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {double($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

# late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { error "no clk arrival at $pin" }
    return $late
}

# each slice's register clock: the top's latency to its pin and the slice's own insertion
# The slew comes from the slowest corner, which the views' tables barely feel.
proc slice_latencies {corner} {
    lmap inst [slices] {
        set pin [$inst getName]/clk
        expr {[clock_arrival $pin $corner] + [slice_insertion $corner [get_property [get_pins $pin] slew_max_rise]]}
    }
}

proc report_slice_clocks {report} {
    global corners
    set file [open $report a]
    foreach corner $corners {
        foreach inst [slices] {
            set pin [$inst getName]/clk
            set arrival [clock_arrival $pin $corner]
            set insertion [slice_insertion $corner [get_property [get_pins $pin] slew_max_rise]]
            puts $file [format "%s %-20s pin %6.1f  insertion %6.1f  registers %6.1f" $corner [$inst getName] \
                $arrival $insertion [expr {$arrival + $insertion}]]
        }
        puts $file [format "%s top registers, mean %6.1f" $corner [mean_clock_arrival clk $corner]]
    }
    close $file
}

# held wires of one feed-through bit, by the first load of each net from its ft_in port
# Bit i's three stages stand on the rows under its M6 track, the height of its ft_in pin, and placement held
# the two wires between them.
proc stage_wires {port} {
    set wires {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 40 && [llength $wires] < 2} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set next [$output getNet] }
            }
            break
        }
        if {$next eq ""} break
        set net $next
        if {[$net isDoNotTouch]} { lappend wires [$net getName] }
    }
    return $wires
}

# class margins of the grade
# The capture registers of a class take a larger setup uncertainty in the setup repairs alone, so that setup
# repair keeps the room that the hold cells of that class take later. Reports and hold repair see the
# constraints' own uncertainty.
proc class_margins {state} {
    global top_class_margins
    foreach {class settings} $top_class_margins {
        set pins [get_pins [dict get $settings clock_pins]]
        if {![llength $pins]} { error "class margins: $class finds no clock pin" }
        if {$state eq "on"} {
            set_clock_uncertainty -setup [dict get $settings setup_uncertainty] $pins
        } else {
            unset_clock_uncertainty -setup $pins
        }
    }
}
