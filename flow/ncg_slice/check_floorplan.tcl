source flow/lib/platform.tcl
read_physical $::env(MACROS)
read_def $::env(DEF)

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
set core [$design getCoreArea]
set die [$design getDieArea]

# starting utilization
set synthesized 0.0
set netlist [open $::env(SYNTH_NETLIST)]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
set macro_area 0.0
set memories {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
set planned 53.0
set tolerance 2.0
verdict utilization [expr {abs($utilization - $planned) <= $tolerance}] \
    [format "%.1f%% of the core at the start (cells %.0f um2, memories %.0f um2, core %.0f um2), planned %.0f +- %.0f" \
        $utilization $synthesized $macro_area $core_area $planned $tolerance]

# memories along the side edges, pins facing the core
# a pair of narrow memories stands side by side, so the inner one keeps a distance of one memory and a gap from the edge
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {round(30.0 * $dbu)}]
foreach inst $memories {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {([$box xMin] + [$box xMax]) / 2 < $middle_x} {
        set ok [expr {$orientation eq "MY" && [$box xMin] - [$core xMin] <= $reach}]
        set side west
    } else {
        set ok [expr {$orientation eq "R0" && [$core xMax] - [$box xMax] <= $reach}]
        set side east
    }
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match *256x128 [[$inst getMaster] getName]]} {
        set half upper
        set ok [expr {$ok && $centre_y >= $middle_y && [$box yMax] == [$core yMax]}]
    } else {
        set half lower
        set ok [expr {$ok && $centre_y < $middle_y && [$box yMin] == [$core yMin]}]
    }
    verdict orientation $ok "[$inst getName] on the $side side in the $half half, $orientation"
}

# keep-outs
set halo [expr {round(2.0 * $dbu)}]
set intruders {}
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach memory $memories {
        set keep [$memory getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep-out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within 2 um of a memory[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# pin sides
proc side_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set misplaced {}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        load_* { set wanted west }
        beat_* { set wanted north }
        default { set wanted south }
    }
    if {[side_of $bterm] ne $wanted} { lappend misplaced "$name [side_of $bterm]" }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge (load west, beat north, all others south)[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# routing layers
set top_layer M5
set top_level [[[$design getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$design getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$design getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? "" : [$wire getTechLayer]}]
            if {$layer ne "" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
set flow_layers [exec grep -ho {^set_routing_layers -signal [^ ]*} {*}[glob flow/ncg_slice/*.tcl]]
set flow_ok [expr {[llength $flow_layers] > 0}]
foreach setting [split $flow_layers \n] {
    if {![string match *-$top_layer $setting]} { set flow_ok 0 }
}
verdict layers [expr {[llength $high] == 0 && $flow_ok}] \
    "[llength [lsort -unique $high]] pins or supply wires above $top_layer; flow settings: [join [split $flow_layers \n] {, }]"

# scan chains
proc flop_behind {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { return $inst }
        if {[string match {BUF*} [[$inst getMaster] getName]] && $pin eq "A"} {
            set next [flop_behind [[$inst findITerm Y] getNet]]
            if {$next ne ""} { return $next }
        }
    }
    return ""
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
        }
    }
    return 0
}
set scan_flops 0
foreach inst [$design getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set longest 0
set broken {}
set chains [llength [lsearch -all -glob [lmap bterm [$design getBTerms] { $bterm getName }] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    set net [[$design findBTerm scan_in\[$chain\]] getNet]
    set flop [flop_behind $net]
    while {$flop ne "" && $length <= $scan_flops} {
        incr length
        set net [[$flop findITerm QN] getNet]
        set flop [flop_behind $net]
    }
    if {![reaches_port $net scan_out\[$chain\]]} { lappend broken $chain }
    set chained [expr {$chained + $length}]
    set longest [expr {max($longest, $length)}]
}
verdict chains [expr {$longest <= 300 && [llength $broken] == 0 && $chained == $scan_flops}] \
    "$chains chains hold $chained of $scan_flops scan flops, the longest $longest (at most 300), broken: [expr {[llength $broken] ? $broken : "none"}]"

# spare cells
source flow/lib/spares.tcl
lassign [spare_problems 20.0 clk scan_en] problems summary
verdict spares [expr {[llength $problems] == 0}] "$summary[expr {[llength $problems] ? ", [llength $problems] problems: [join [lrange $problems 0 4] {; }]" : ""}]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
