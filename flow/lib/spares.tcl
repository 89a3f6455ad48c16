# spare cells
# Each cluster holds small logic from the cells that synthesis uses, a scan flop and a tie cell. The AND-OR
# cell makes a 2:1 mux with one of the inverters on its select.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    ao32 AO32x1_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_R

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# standard cells of the function, by centre
proc logic_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [is_spare $inst]} continue
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Cluster centres such that every logic cell lies within radius (um) of one. The cells are counted in bins of
# 4 um, and each new centre goes on the bin of logic that covers the most bins not yet covered, at least edge um
# from the die's north and south edges, where the pin rows take no cells.
proc spare_centres {radius edge} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set bin [expr {4 * $dbu}]
    set low [expr {[[$design getDieArea] yMin] + $edge * $dbu}]
    set high [expr {[[$design getDieArea] yMax] - $edge * $dbu}]
    foreach point [logic_points] {
        lassign $point x y
        dict incr cells [list [expr {$x / $bin}] [expr {$y / $bin}]]
    }

    # the bins in reach of each bin, by the distance between their middles
    set steps [expr {int(ceil($radius * $dbu / double($bin)))}]
    set reach [expr {double($radius * $dbu) / $bin}]
    dict for {key count} $cells {
        lassign $key column row
        set covered {}
        for {set dx -$steps} {$dx <= $steps} {incr dx} {
            for {set dy -$steps} {$dy <= $steps} {incr dy} {
                set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {hypot($dx, $dy) <= $reach && [dict exists $cells $other]} { lappend covered $other }
            }
        }
        dict set covers $key $covered
    }

    set open $cells
    set centres {}
    while {[dict size $open]} {
        set best {}
        set most 0
        dict for {key covered} $covers {
            set middle_y [expr {([lindex $key 1] + 0.5) * $bin}]
            if {$middle_y < $low || $middle_y > $high} continue
            set count 0
            foreach other $covered {
                if {[dict exists $open $other]} { incr count }
            }
            if {$count > $most} {
                set most $count
                set best $key
            }
        }
        if {$best eq ""} {
            # The open bins lie at the north or south edge with no logic of the band in reach, as input buffers
            # under a memory's edge can: their centre goes on the band's bin, with or without logic, that reaches
            # the most of them.
            set covered_open {}
            dict for {key count} $open {
                lassign $key column row
                for {set dx -$steps} {$dx <= $steps} {incr dx} {
                    for {set dy -$steps} {$dy <= $steps} {incr dy} {
                        set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
                        set middle_y [expr {([lindex $other 1] + 0.5) * $bin}]
                        if {hypot($dx, $dy) > $reach || $middle_y < $low || $middle_y > $high} continue
                        dict lappend covered_open $other $key
                    }
                }
            }
            dict for {key covered} $covered_open {
                if {[llength $covered] > $most} {
                    set most [llength $covered]
                    set best $key
                }
            }
            if {$best eq ""} { error "spares: [dict size $open] bins of logic are out of reach of any centre" }
            dict set covers $best [dict get $covered_open $best]
        }
        foreach other [dict get $covers $best] { dict unset open $other }
        lappend centres [list [expr {round(([lindex $best 0] + 0.5) * $bin)}] [expr {round(([lindex $best 1] + 0.5) * $bin)}]]
    }
    return $centres
}

# One cluster at each centre, its cells in two rows about the centre. Every logic input goes to the cluster's
# tie cell, so each output stands at a fixed level and is left open, and the logic, the tie cell and its net
# are kept from optimization. The flop takes the clock and the scan enable from their ports, so that the tree
# takes it in like any other, it joins the nearest chain, and only its D is tied. It is not held against
# optimization, since the tree builder stops on a held sink.
proc add_spares {centres clock enable} {
    global spare_kinds spare_tie
    set design [ord::get_db_block]
    set db [ord::get_db]
    set clock_net [[$design findBTerm $clock] getNet]
    set enable_net [[$design findBTerm $enable] getNet]
    set row_height [[$db findMaster $spare_tie] getHeight]
    set cluster 0
    foreach centre $centres {
        set prefix [format spare_%02d $cluster]
        lassign $centre x y
        set tie [odb::dbInst_create $design [$db findMaster $spare_tie] ${prefix}_tie]
        set tie_net [odb::dbNet_create $design ${prefix}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]
        foreach {kind cell count} $spare_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $design [$db findMaster $cell] ${prefix}_${kind}_$index]
                lappend cells $inst
                if {$kind eq "flop"} {
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $enable_net
                    [$inst findITerm QN] connect [odb::dbNet_create $design ${prefix}_${kind}_${index}_qn]
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                }
            }
        }

        foreach inst $cells {
            if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        }
        $tie_net setDoNotTouch 1

        # two rows, half the cells each, centred on the centre
        set half [expr {([llength $cells] + 1) / 2}]
        foreach row [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
            set width 0
            foreach inst $row { incr width [[$inst getMaster] getWidth] }
            set left [expr {$x - $width / 2}]
            foreach inst $row {
                $inst setLocation $left [expr {$y + ($offset - 1) * $row_height + $row_height / 2}]
                $inst setPlacementStatus PLACED
                incr left [[$inst getMaster] getWidth]
            }
        }
        link_spare_flop [lindex $cells end] $clock
        incr cluster
    }
    global_connect
    puts "spares: $cluster clusters of [llength $cells] cells"
}

# A spare flop joins the scan chain of the nearest flop on the same clock, just ahead of it.
proc link_spare_flop {spare clock} {
    set design [ord::get_db_block]
    lassign [$spare getLocation] x y
    set nearest Inf
    set found ""
    foreach inst [$design getInsts] {
        if {$inst eq $spare || [is_spare $inst] || ![string match SDF* [[$inst getMaster] getName]]} continue
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL"} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $nearest && [clock_root $inst] eq $clock} {
            set nearest $distance
            set found $inst
        }
    }
    if {$found eq ""} { error "spares: no chained flop on $clock for [$spare getName]" }
    set si [$found findITerm SI]
    set chain_net [$si getNet]
    $si disconnect
    [$spare findITerm SI] connect $chain_net
    $si connect [[$spare findITerm QN] getNet]
}

# After legalization the spares stay where they are.
proc hold_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "spares: $count cells fixed in place"
}

# the distance (um) from each logic cell to the middle of the nearest cluster: worst distance, its cell's
# centre, clusters, spare cells
proc spare_spacing {} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set sums {}
    set spares 0
    foreach inst [$design getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        if {![dict exists $sums $cluster]} { dict set sums $cluster {0.0 0.0 0} }
        lassign [dict get $sums $cluster] x y count
        dict set sums $cluster [list [expr {$x + ([$box xMin] + [$box xMax]) / 2}] [expr {$y + ([$box yMin] + [$box yMax]) / 2}] [incr count]]
        incr spares
    }
    set middles [lmap {cluster sum} $sums { lassign $sum x y count; list [expr {$x / $count}] [expr {$y / $count}] }]
    set worst 0.0
    set where {}
    foreach point [logic_points] {
        set nearest Inf
        foreach middle $middles {
            set distance [expr {hypot([lindex $point 0] - [lindex $middle 0], [lindex $point 1] - [lindex $middle 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where $point
        }
    }
    list [expr {$worst / $dbu}] [lmap value $where { expr {$value / $dbu} }] [dict size $sums] $spares
}

# what a placed design breaks of the spare plan: spacing, ties, open outputs, fixed places, flops on the clock
# and enable ports
proc spare_problems {reach clock enable} {
    set design [ord::get_db_block]
    set problems {}
    lassign [spare_spacing] worst where clusters spares
    if {$clusters == 0} { lappend problems "no spare cells" }
    if {$worst > $reach} {
        lappend problems [format "a logic cell at %.1f %.1f um lies %.1f um from the nearest cluster, over %.0f" {*}$where $worst $reach]
    }
    foreach inst [$design getInsts] {
        if {![is_spare $inst]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend problems "$name is not fixed in place" }
        set flop [string match SDF* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$flop} {
                if {$pin eq "CLK" && [port_behind $net] ne $clock} { lappend problems "$name/CLK does not reach $clock" }
                if {$pin eq "SE" && [port_behind $net] ne $enable} { lappend problems "$name/SE does not reach $enable" }
                if {$pin eq "D" && ($net eq "NULL" || ![tied_low $net])} { lappend problems "$name/D is not tied low" }
                continue
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![tied_low $net])} { lappend problems "$name/$pin is not tied low" }
            if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIELO* [[$inst getMaster] getName]]} {
                lappend problems "$name/$pin drives [$net getName]"
            }
        }
    }
    list $problems [format "%d spare cells in %d clusters, every logic cell within %.1f um of one (at most %.0f)" $spares $clusters $worst $reach]
}

proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# the port behind a net, through buffers and inverters
proc port_behind {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set input [[[$iterm getInst] findITerm A] getNet]
        }
        set net $input
    }
    return ""
}
