set block $::env(BLOCK)
source flow/$block/setup.tcl
if {![info exists macros]} { set macros {} }

set database $::env(DB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set side [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : ($corner eq "FF" ? "min" : "max")}]
set flow_pick [expr {[info exists ::env(FLOW_PICK)] ? $::env(FLOW_PICK) : "before"}]
set table $::env(TABLE)
set constraints constraints/${block}_$mode.sdc
set passes [list flow $::env(FLOW_SPEF) signoff $::env(SIGNOFF_SPEF)]

proc fail {message} {
    puts "Error: timing_compare: $message"
    exit 1
}

proc load_parasitics {spef corners} {
    if {[llength $corners] > 1} {
        foreach corner $corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

# one pass: a session of its own, since the reference pins stay as the first read_sdc set them
if {[info exists ::env(PASS)]} {
    set pass $::env(PASS)
    set spef [dict get $passes $pass]

    # The flow's stages load both corners and read the constraints before their parasitics. Sign-off loads one
    # corner and reads its parasitics first, so the register nearest the mean arrival is picked on the
    # extracted clock tree there.
    if {$pass eq "flow"} {
        set corners {SS FF}
        read_corners $corners $macros
        if {$block eq "ncg"} { foreach one $corners { read_liberty -corner $one $views/ncg_slice_$one.lib } }
    } else {
        set corners [list $corner]
        read_timing $corner $macros
        if {$block eq "ncg"} { read_liberty $views/ncg_slice_$corner.lib }
    }
    read_db $database
    if {$pass eq "signoff" || $flow_pick eq "after"} { load_parasitics $spef $corners }
    set ::clock_tree_built 1
    read_sdc $constraints
    foreach clock [all_clocks] { set_propagated_clock $clock }

    # A port load set after an arrival was asked for does not reach the nets' reduced models, so the
    # parasitics are read again once the constraints stand.
    load_parasitics $spef $corners

    set file [open $table.$pass w]
    write_sdc -no_timestamp $table.$pass.sdc
    set references {}
    set sdc [open $table.$pass.sdc]
    foreach line [split [read $sdc] \n] {
        if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
            dict set references $clock [string map {\\ {}} $pin]
        }
    }
    close $sdc
    dict for {clock pin} $references { puts $file "reference\t$clock\t$pin" }

    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 {*}$scene] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        puts $file [format "end\t%s\t%.2f\t%s" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $clock]
    }
    close $file
    exit 0
}

# inputs
foreach {pass spef} $passes {
    if {![file readable $spef]} { fail "the $pass parasitics $spef can't be read" }
}
if {![file readable $database]} { fail "the database $database can't be read" }

# the ends: named, taken from a report's end table, or the worst by sign-off
set ends {}
if {[info exists ::env(ENDS)]} {
    set ends $::env(ENDS)
} elseif {[info exists ::env(REPORT)]} {
    set heading $::env(SECTION)
    set file [open $::env(REPORT)]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -exact $lines $heading]
    if {$start < 0} { fail "$::env(REPORT) has no section '$heading'" }
    foreach line [lrange $lines [expr {$start + 5}] end] {
        if {[string trim $line] eq ""} break
        lappend ends [lindex $line 0]
    }
    if {![llength $ends]} { fail "the section '$heading' of $::env(REPORT) lists no ends" }
}

# both passes
foreach {pass spef} $passes {
    if {[catch { exec env PASS=$pass [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr } message]} {
        fail "the $pass pass failed: $message"
    }
}

foreach {pass spef} $passes {
    if {![file exists $table.$pass]} { fail "the $pass pass wrote no $table.$pass" }
    set file [open $table.$pass]
    set references($pass) {}
    set slacks($pass) {}
    set clocks {}
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            reference { dict set references($pass) [lindex $fields 1] [lindex $fields 2] }
            end {
                lassign $fields - pin slack clock
                if {![dict exists $slacks($pass) $pin] || $slack < [dict get $slacks($pass) $pin]} {
                    dict set slacks($pass) $pin $slack
                    dict set clocks $pin $clock
                }
            }
            "" {}
            default { fail "unparsed line in $table.$pass: $line" }
        }
    }
    close $file
    if {![dict size $references($pass)]} { fail "the $pass pass found no reference pin in its constraints" }
    if {![dict size $slacks($pass)]} { fail "the $pass pass timed no $side ends" }
    set end_clocks($pass) $clocks
}

if {![llength $ends]} {
    set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
    set ranked [lsort -real -index 1 [lmap {pin slack} $slacks(signoff) { list $pin $slack }]]
    set ends [lmap pair [lrange $ranked 0 [expr {$count - 1}]] { lindex $pair 0 }]
}

# side-by-side table, in ps
set file [open $table w]
puts $file [format "%s %s at %s, %s mode, on %s" $block $side $corner $mode $database]
puts $file "flow parasitics: [dict get $passes flow]"
puts $file "sign-off parasitics: [dict get $passes signoff]"
puts $file [format "%-50s %9s %9s %9s  %s" end flow signoff diff "reference (flow / sign-off)"]
foreach pin $ends {
    foreach pass {flow signoff} {
        if {![dict exists $slacks($pass) $pin]} { fail "$pin has no $side check in the $pass pass" }
    }
    set flow [dict get $slacks(flow) $pin]
    set signoff [dict get $slacks(signoff) $pin]
    set clock [dict get $end_clocks(signoff) $pin]
    set used [lmap pass {flow signoff} {
        expr {[dict exists $references($pass) $clock] ? [dict get $references($pass) $clock] : "-"}
    }]
    puts $file [format "%-50s %9.2f %9.2f %9.2f  %s" $pin $flow $signoff [expr {$signoff - $flow}] [join $used " / "]]
}
close $file
puts "timing_compare: [llength $ends] ends in $table"
