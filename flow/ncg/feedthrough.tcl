# The router moves ordinary wires even when they are FIXED, so the held feed-through wires are drawn here as
# special wires and stay special through detailed routing. release_feed_through makes them ordinary again.
set design [ord::get_db_block]
set tech [$design getTech]
set dbu [$design getDbUnitsPerMicron]
foreach name {M1 M2 M3 M4 M5 M6} {
    set layer($name) [$tech findLayer $name]
}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56} {
    set via($name) [$tech findVia $name]
}

# routing tracks from the database
foreach grid [$design getTrackGrids] {
    set name [[$grid getTechLayer] getName]
    if {$name in {M2 M4 M6}} { set tracks($name) [lsort -integer -unique [$grid getGridY]] }
    if {$name in {M3 M5}} { set tracks($name) [lsort -integer -unique [$grid getGridX]] }
}

# the held wires and their tracks
set feed_nets {}
foreach bterm [$design getBTerms] {
    if {![string match ft_in_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set height [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach name [stage_wires [$bterm getName]] {
        lappend feed_nets [$design findNet $name] $height
    }
}

# Repair buffers on a west flop's output can hide its bit from that trace, so the held wires into the centre and
# east flops are also found from their load, with the track of the port behind the bit's west flop.
set listed [dict keys $feed_nets]
foreach net [$design getNets] {
    if {![$net isDoNotTouch] || $net in $listed} continue
    set west ""
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [regexp {^feed_(centre|east)(\..*)$} $name -> stage rest]} {
            set west [$design findInst feed_west$rest]
        }
    }
    if {$west eq "" || $west eq "NULL"} continue
    set current [[$west findITerm D] getNet]
    set port ""
    for {set depth 0} {$depth < 20 && $port eq "" && $current ne ""} {incr depth} {
        foreach bterm [$current getBTerms] {
            if {[string match ft_in_* [$bterm getName]]} { set port $bterm }
        }
        set input ""
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach other [[$iterm getInst] getITerms] {
                if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
                if {[[$other getNet] getSigType] eq "SIGNAL"} { set input [$other getNet] }
            }
        }
        set current $input
    }
    if {$port eq ""} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend feed_nets $net [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Shapes already there near the stage cells, by layer and 1 um square: the power rails, the stacks that join
# them to the M5 straps, the straps themselves and the stage cells' own M2.
set columns {}
foreach {net height} $feed_nets {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        for {set column [expr {[$box xMin] / $dbu - 2}]} {$column <= [$box xMax] / $dbu + 2} {incr column} {
            dict set columns $column 1
        }
    }
}
array set taken {}
proc take {layer_name left bottom right top owner} {
    global taken columns dbu
    for {set column [expr {$left / $dbu}]} {$column <= $right / $dbu} {incr column} {
        if {![dict exists $columns $column]} continue
        for {set row [expr {$bottom / $dbu}]} {$row <= $top / $dbu} {incr row} {
            lappend taken($layer_name,$column,$row) [list $left $bottom $right $top $owner]
        }
    }
}

# Room kept around a new shape: {side end wide} by layer. Side covers the corner rules of M4 and M5, and wide
# applies against the power shapes, which are wide metal and need 72 nm there.
set margins {
    V1 {18 18 18} M2 {24 36 24} V2 {18 18 18} M3 {18 36 18} V3 {36 36 36}
    M4 {40 48 72} V4 {36 36 36} M5 {40 48 72} V5 {36 36 36} M6 {32 64 32}
}
proc clear {layer_name left bottom right top owner} {
    global taken dbu margins
    lassign [dict get $margins $layer_name] side end wide
    set reach [expr {max($end, $wide)}]
    set cells {}
    for {set column [expr {($left - $reach) / $dbu}]} {$column <= ($right + $reach) / $dbu} {incr column} {
        for {set row [expr {($bottom - $reach) / $dbu}]} {$row <= ($top + $reach) / $dbu} {incr row} {
            if {[info exists taken($layer_name,$column,$row)]} { lappend cells $layer_name,$column,$row }
        }
    }
    foreach cell $cells {
        foreach shape $taken($cell) {
            lassign $shape x0 y0 x1 y1 other
            if {$other eq $owner} continue
            set across [expr {$other eq "power" ? max($side, $wide) : $side}]
            set along [expr {$other eq "power" ? max($end, $wide) : $end}]
            if {$layer_name in {M3 M5}} {
                lassign [list $across $along] dx dy
            } else {
                lassign [list $along $across] dx dy
            }
            if {$left < $x1 + $dx && $right > $x0 - $dx && $bottom < $y1 + $dy && $top > $y0 - $dy} { return 0 }
        }
    }
    return 1
}

proc in_zone {left right} {
    global columns dbu
    for {set column [expr {$left / $dbu}]} {$column <= $right / $dbu} {incr column} {
        if {[dict exists $columns $column]} { return 1 }
    }
    return 0
}

# power
set checked {V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
foreach net [$design getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_zone [$box xMin] [$box xMax]]} continue
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    set name [[$shape getTechLayer] getName]
                    if {$name in $checked} { take $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] power }
                }
            } elseif {[set name [[$box getTechLayer] getName]] in $checked} {
                take $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] power
            }
        }
    }
}

# the stage cells' M2, with each held net's own pin as part of that net
set seen {}
foreach {net height} $feed_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        set master [$inst getMaster]
        set shapes {}
        foreach mterm [$master getMTerms] {
            set owner [expr {$mterm eq [$iterm getMTerm] ? [$net getName] : [$inst getName]}]
            if {$owner ne [$net getName] && [dict exists $seen $inst]} continue
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] { lappend shapes [list $shape $owner] }
            }
        }
        if {![dict exists $seen $inst]} {
            foreach shape [$master getObstructions] { lappend shapes [list $shape [$inst getName]] }
        }
        dict set seen $inst 1
        foreach pair $shapes {
            lassign $pair shape owner
            if {[[$shape getTechLayer] getName] ne "M2"} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            take M2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
        }
    }
}

# tracks near a coordinate, nearest first, within a window
proc tracks_near {layer_name position low high} {
    global tracks
    set first [expr {[lsearch -sorted -integer -bisect $tracks($layer_name) [expr {$low - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $tracks($layer_name) $high]
    set found {}
    foreach track [lrange $tracks($layer_name) $first $last] {
        lappend found [list $track [expr {abs($track - $position)}]]
    }
    lmap pair [lsort -integer -index 1 $found] { lindex $pair 0 }
}

# Shapes of one end's stair: {layer left bottom right top} for the wires and {via x y} for the cuts. Each wire
# carries half its width past its ends, as a routed wire does.
proc stair {start xp y2 x3 y4 x5 track} {
    set shapes {}
    if {$start eq "M1"} {
        lappend shapes [list VIA12 $xp $y2]
        lappend shapes [list M2 [expr {min($xp, $x3) - 9}] [expr {$y2 - 9}] [expr {max($xp, $x3) + 9}] [expr {$y2 + 9}]]
    }
    lappend shapes [list VIA23 $x3 $y2]
    lappend shapes [list M3 [expr {$x3 - 9}] [expr {min($y2, $y4) - 9}] [expr {$x3 + 9}] [expr {max($y2, $y4) + 9}]]
    lappend shapes [list VIA34 $x3 $y4]
    lappend shapes [list M4 [expr {min($x3, $x5) - 12}] [expr {$y4 - 12}] [expr {max($x3, $x5) + 12}] [expr {$y4 + 12}]]
    lappend shapes [list VIA45 $x5 $y4]
    lappend shapes [list M5 [expr {$x5 - 12}] [expr {min($y4, $track) - 12}] [expr {$x5 + 12}] [expr {max($y4, $track) + 12}]]
    lappend shapes [list VIA56 $x5 $track]
    return $shapes
}

# metal and cuts of a list of shapes
proc metal {shapes} {
    global via
    set boxes {}
    foreach shape $shapes {
        if {[string match VIA* [lindex $shape 0]]} {
            lassign $shape name x y
            foreach box [$via($name) getBoxes] {
                set name [[$box getTechLayer] getName]
                lappend boxes [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend boxes $shape
        }
    }
    return $boxes
}

# The first stair, nearest its pin, that keeps clear of power, the cells' own M2 and the stairs drawn so far.
# Each stub is long enough for its layer's minimum area: 9 nm of M2, 6 nm of M3 and 34 nm of M5 between cuts,
# and 41 nm of M4. On a pin that has M2 the cut's M2 pad lies inside the pin, which is left unchecked.
proc find_stair {iterm track owner} {
    set inst [$iterm getInst]
    set cell [$inst getBBox]
    set transform [$inst getTransform]
    set access {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set name [[$shape getTechLayer] getName]
            if {$name ni {M1 M2}} continue
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $rect
            lappend access [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set starts {}
    if {[lsearch -index 0 $access M2] >= 0} {
        foreach box $access {
            lassign $box name x0 y0 x1 y1
            if {$name ne "M2"} continue
            set y2 [expr {($y0 + $y1) / 2}]
            foreach x3 [tracks_near M3 [expr {($x0 + $x1) / 2}] [expr {$x0 + 14}] [expr {$x1 - 14}]] {
                lappend starts [list M2 $x3 $y2 $x3]
            }
        }
    } else {
        foreach box $access {
            lassign $box name x0 y0 x1 y1
            if {[expr {$y1 - $y0}] < 40 || [expr {$x1 - $x0}] > 30} continue
            set xp [expr {($x0 + $x1) / 2}]
            foreach y2 [tracks_near M2 $track [expr {$y0 + 11}] [expr {$y1 - 11}]] {
                foreach x3 [tracks_near M3 $xp [expr {[$cell xMin] + 9}] [expr {[$cell xMax] - 9}]] {
                    if {abs($x3 - $xp) >= 9 && abs($x3 - $xp) <= 100} { lappend starts [list M1 $xp $y2 $x3] }
                }
            }
        }
    }
    foreach start $starts {
        lassign $start kind xp y2 x3
        foreach y4 [tracks_near M4 $track [expr {$y2 - 150}] [expr {$y2 + 150}]] {
            if {abs($y4 - $y2) < 6 || abs($track - $y4) < 34} continue
            foreach x5 [tracks_near M5 $x3 [expr {$x3 - 600}] [expr {$x3 + 600}]] {
                if {abs($x5 - $x3) < 41} continue
                set shapes [stair $kind $xp $y2 $x3 $y4 $x5 $track]
                set fits 1
                foreach box [metal $shapes] {
                    lassign $box name x0 y0 x1 y1
                    if {$name eq "M1" || ($name eq "M2" && $kind eq "M2")} continue
                    if {![clear $name $x0 $y0 $x1 $y1 $owner]} { set fits 0; break }
                }
                if {$fits} { return [list $kind $xp $y2 $x3 $y4 $x5] }
            }
        }
    }
    puts "feed-through: no stair to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return ""
}

# stairs at both ends and the M6 run between them, as special wires
set feed_paths {}
foreach {net height} $feed_nets {
    set owner [$net getName]
    set ends {}
    foreach iterm [$net getITerms] {
        set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        set found [find_stair $iterm $height $owner]
        if {$found eq ""} break
        dict set ends $role $found
        foreach box [metal [stair {*}$found $height]] {
            if {[lindex $box 0] ne "M1"} { take {*}$box $owner }
        }
    }
    if {[dict size $ends] < 2} continue
    set x_driver [lindex [dict get $ends driver] 5]
    set x_load [lindex [dict get $ends load] 5]
    set run [list M6 [expr {min($x_driver, $x_load) - 16}] [expr {$height - 16}] [expr {max($x_driver, $x_load) + 16}] [expr {$height + 16}]]
    if {![clear {*}$run $owner]} { puts "feed-through: [$net getName] M6 run meets another shape" }
    take {*}$run $owner
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [concat [stair {*}[dict get $ends driver] $height] [stair {*}[dict get $ends load] $height] [list $run]] {
        if {[string match VIA* [lindex $shape 0]]} {
            lassign $shape name x y
            odb::dbSBox_create $swire $via($name) $x $y NONE
        } else {
            lassign $shape name x0 y0 x1 y1
            odb::dbSBox_create $swire $layer($name) $x0 $y0 $x1 $y1 NONE
        }
    }
    dict set feed_paths [$net getName] [list $height [dict get $ends driver] [dict get $ends load]]
}
puts "feed-through: [dict size $feed_paths] held wires drawn on their tracks"

# Once detailed routing is done, each wire is written again as an ordinary routed wire, a path for each
# segment and each cut as the router writes its own, and the special wires go.
proc release_feed_through {} {
    global feed_paths layer via
    set design [ord::get_db_block]
    set cut_bottom {VIA12 M1 VIA23 M2 VIA34 M3 VIA45 M4 VIA56 M5}
    foreach {name path} $feed_paths {
        lassign $path track driver load
        set net [$design findNet $name]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach shape [concat [stair {*}$driver $track] [stair {*}$load $track]] {
            if {![string match VIA* [lindex $shape 0]]} continue
            lassign $shape name x y
            $encoder newPath $layer([dict get $cut_bottom $name]) ROUTED
            $encoder addPoint $x $y
            $encoder addTechVia $via($name)
        }
        foreach end [list $driver $load] {
            lassign $end kind xp y2 x3 y4 x5
            set segments [list M3 $x3 $y2 $x3 $y4 M4 $x3 $y4 $x5 $y4 M5 $x5 $y4 $x5 $track]
            if {$kind eq "M1"} { lappend segments M2 $xp $y2 $x3 $y2 }
            foreach {name x0 y0 x1 y1} $segments {
                $encoder newPath $layer($name) ROUTED
                $encoder addPoint $x0 $y0
                $encoder addPoint $x1 $y1
            }
        }
        $encoder newPath $layer(M6) ROUTED
        $encoder addPoint [lindex $driver 5] $track
        $encoder addPoint [lindex $load 5] $track
        $encoder end
    }
    puts "feed-through: [dict size $feed_paths] held wires written as routed wires"
}
