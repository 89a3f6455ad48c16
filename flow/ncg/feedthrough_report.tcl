# held wires of one feed-through bit, from its ft_in port
# Every load is followed, because a repair cell on a stage's output can come first on that net and lead into the
# scan chain. The walk stops at a register's pins other than D and at the slices.
proc held_wires {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    set wires {}
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set load [$output getNet]
                    if {[dict exists $seen [$load getName]]} continue
                    dict set seen [$load getName] 1
                    lappend next $load
                    if {[$load isDoNotTouch]} { lappend wires [$load getName] }
                }
            }
        }
        set nets $next
    }
    return $wires
}

# Bit i's three stages stand on the rows under its M6 track, the height of its ft_in pin, and placement held the
# two wires between them. A held wire keeps its track if all of its M6 runs in the DEF lie at that height. The
# report ends in a verdict, and the count of problems is returned.
proc report_feed_through {def report} {
    set design [ord::get_db_block]
    set dbu [$design getDbUnitsPerMicron]
    set problems {}
    set tracks {}
    set owners {}
    set bits 0
    foreach bterm [$design getBTerms] {
        if {![string match ft_in_* [$bterm getName]]} continue
        incr bits
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set height [expr {([$box yMin] + [$box yMax]) / 2}]
        set wires [held_wires [$bterm getName]]
        if {[llength $wires] != 2} {
            lappend problems "[$bterm getName]: [llength $wires] held wires traced, not 2"
        }
        foreach wire $wires {
            if {[dict exists $owners $wire]} {
                lappend problems "$wire: traced from [dict get $owners $wire] and [$bterm getName]"
            }
            dict set owners $wire [$bterm getName]
            dict set tracks $wire $height
        }
    }
    if {$bits == 0} { lappend problems "no ft_in port" }

    set file [open $def]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text $start]
    if {$start < 0 || $end < 0} {
        lappend problems "$def has no NETS section"
        set text ""
    } else {
        set text [string range $text $start $end]
    }
    set kept 0
    set moved 0
    set several 0
    set read {}
    set lengths {}
    foreach entry [split $text ";"] {
        if {![regexp {^\s*-\s+(\S+)} $entry -> name] || ![dict exists $tracks $name]} continue
        dict set read $name 1
        set track [dict get $tracks $name]
        set heights {}
        regsub -all {RECT\s*\([^)]*\)} $entry "" entry
        foreach part [lrange [split [string map {"+ ROUTED " \x01 " NEW " \x01} $entry] \x01] 1 end] {
            set layer [lindex $part 0]
            set x ""
            foreach {all px py} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)[^)]*\)} $part] {
                if {$px eq "*"} { set px $x }
                if {$py eq "*"} { set py $y }
                if {$x ne "" && $py == $y && $px != $x} {
                    dict incr lengths $layer [expr {abs($px - $x)}]
                    if {$layer eq "M6"} { dict set heights $py 1 }
                }
                set x $px
                set y $py
            }
        }
        set found [lsort -integer [dict keys $heights]]
        if {$found eq $track} {
            incr kept
            continue
        }
        if {[llength $found] == 1} {
            incr moved
        } else {
            incr several
        }
        set at [expr {[llength $found] ? [join [lmap height $found { format %.3f [expr {double($height) / $dbu}] }]] : "nowhere"}]
        lappend problems [format "%s: M6 at %s, track %.3f" $name $at [expr {double($track) / $dbu}]]
    }
    foreach wire [dict keys $tracks] {
        if {![dict exists $read $wire]} { lappend problems "$wire: not among the DEF's nets" }
    }

    set file [open $report w]
    puts $file "feed-through bits: $bits"
    puts $file "held feed-through wires traced from the ft_in ports: [dict size $tracks] of [expr {2 * $bits}]"
    puts $file "on their bit's M6 track: $kept"
    puts $file "on one other M6 track: $moved"
    puts $file "on several M6 tracks or none: $several"
    dict for {layer length} $lengths {
        puts $file [format "horizontal wire on %s: %.1f um" $layer [expr {double($length) / $dbu}]]
    }
    if {[llength $problems]} {
        puts $file "FAIL feed-through tracks: [llength $problems] problems"
        foreach problem $problems { puts $file "    $problem" }
    } else {
        puts $file "PASS feed-through tracks"
    }
    close $file
    return [llength $problems]
}
