proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# every flop but those named in skip becomes its scan twin: D, CLK and QN keep their nets, SE joins the enable
proc scan_swap {enable skip} {
    set design [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$design findBTerm $enable] getNet]
    set swapped 0
    foreach inst [$design getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq "" || [matches_any [$inst getName] $skip]} continue
        set name [$inst getName]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $design [$db findMaster $twin] $name]
        $flop setOrient $orientation
        $flop setLocation {*}$location
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    global_connect
    puts "scan_swap: $swapped flops"
}

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} { return "" }
        set net $input
    }
}

# chains follow the placement: the flops of one clock are cut into vertical strips, one per chain, and each
# chain runs north up the west half of its strip and south down the east half, ending near its pins
proc scan_stitch {chains skip limit} {
    set design [ord::get_db_block]
    set db [ord::get_db]
    dict for {clock ports} $chains { dict set flops $clock {} }
    foreach inst [$design getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [matches_any [$inst getName] $skip]} continue
        set clock [clock_root $inst]
        if {![dict exists $chains $clock]} { error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chain" }
        set box [$inst getBBox]
        dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    dict for {clock ports} $chains {
        set members [lsort -integer -index 1 [dict get $flops $clock]]
        set count [llength $members]
        set strips [llength $ports]
        if {$count > $strips * $limit} { error "scan_stitch: $count flops on $clock need more than $strips chains of $limit" }
        for {set strip 0} {$strip < $strips} {incr strip} {
            set part [lrange $members [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
            set middle [lindex $part [expr {[llength $part] / 2}] 1]
            set north {}
            set south {}
            foreach member $part {
                if {[lindex $member 1] < $middle} { lappend north $member } else { lappend south $member }
            }
            set order [concat [lsort -integer -index 2 $north] [lsort -integer -decreasing -index 2 $south]]
            lassign [lindex $ports $strip] scan_in scan_out

            set port [$design findBTerm $scan_in]
            if {[set previous [$port getNet]] eq "NULL"} {
                set previous [odb::dbNet_create $design $scan_in]
                $port connect $previous
            }
            foreach member $order {
                set flop [lindex $member 0]
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }

            # the RTL ties each scan output low: the tie goes, and a buffer drives the port from the chain's end
            set port_net [[$design findBTerm $scan_out] getNet]
            foreach iterm [$port_net getITerms] {
                set tie [$iterm getInst]
                if {![string match TIELO* [[$tie getMaster] getName]]} { error "scan_stitch: $scan_out is driven by [$tie getName]" }
                odb::dbInst_destroy $tie
            }
            set last [lindex $order end 0]
            set driver [odb::dbInst_create $design $buffer scan_driver_$clock\_$strip]
            $driver setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
            $driver setPlacementStatus PLACED
            [$driver findITerm A] connect $previous
            [$driver findITerm Y] connect $port_net
            puts "scan_stitch: $scan_in to $scan_out, [llength $order] flops on $clock"
        }
    }
    global_connect
}
