source flow/lib/platform.tcl
source flow/lib/scan.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_physical $::env(MACROS)
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
foreach {name folder} $blocks {
    read_lef $folder/$name.lef
}
read_db $::env(DB)
set design [ord::get_db_block]

# chains of a hardened block inside, by the block's own list: {master {chain {length inverts}}}
set inner {}
if {[info exists ::env(INNER_CHAINS)]} {
    foreach {master path} $::env(INNER_CHAINS) {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^chain\t(\d+)\t\S+\t\S+\t\S+\t(\d+)\t(\S+)} $line -> chain length parity]} {
                dict set inner $master $chain [list $length $parity]
            }
        }
        close $file
    }
}

# the clock port behind a hardened block's clock pin, through the tree's buffers and inverters
proc block_clock_root {inst} {
    set net [[$inst findITerm clk] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc bus_index {name} {
    regexp {\[(\d+)\]$} $name -> index
    return $index
}

# The next element of a chain on a net, through buffers and inverters: a scan flop's SI, a hardened block's
# scan input or a scan output port. Returns {kind object inverters}.
proc next_element {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverters
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $iterm $inverters]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm $inverters]
            } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master kind]} {
                set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] [expr {$inverters + ([string match *INV $kind] ? 1 : 0)}]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan chain: net [$net getName] leads to [llength $found] chain elements"
    }
    return [lindex $found 0]
}

set ports [lsort -command {apply {{a b} { expr {[bus_index [$a getName]] - [bus_index [$b getName]]} }}} \
    [lmap bterm [$design getBTerms] { expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]} }]]

set out [open $::env(OUT) w]
set summary {}
set orders {}
foreach port $ports {
    set chain [bus_index [$port getName]]
    set net [$port getNet]
    set rows {}
    set length 0
    set parity 0
    set clock ""
    while {1} {
        lassign [next_element $net] kind object inverters
        set link [expr {$inverters % 2}]
        switch $kind {
            port {
                set parity [expr {$parity ^ $link}]
                lappend rows [list end [$object getName] - $inverters $link]
                set scan_out [$object getName]
                break
            }
            flop {
                set flop [$object getInst]
                if {$clock eq ""} { set clock [clock_root $flop] }
                incr length
                set parity [expr {$parity ^ $link}]
                lappend rows [list $length [$flop getName] [[$flop getMaster] getName] $inverters $link]
                # QN inverts, so every flop adds an inversion
                set parity [expr {$parity ^ 1}]
                set net [[$flop findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                set master [[$inst getMaster] getName]
                set index [bus_index [[$object getMTerm] getName]]
                if {![dict exists $inner $master $index]} { error "scan chain: no chain list of $master for scan_in\[$index\]" }
                lassign [dict get $inner $master $index] inner_length inner_parity
                if {$clock eq ""} { set clock [block_clock_root $inst] }
                incr length $inner_length
                set parity [expr {$parity ^ $link ^ ($inner_parity eq "inverted")}]
                lappend rows [list $length "[$inst getName] chain $index ($inner_length flops)" $master $inverters $link]
                set net [[$inst findITerm scan_out\[$index\]] getNet]
            }
        }
    }
    lappend summary [list $chain [$port getName] $scan_out $clock $length [expr {$parity ? "inverted" : "true"}]]
    dict set orders $chain $rows
}

puts $out "# chain\tindex\tscan_in\tscan_out\tclock\tflops\toutput"
foreach row $summary {
    puts $out "chain\t[join $row \t]"
}
puts $out "# order\tchain\tposition\telement\tcell\tinverters\tlink_inverts"
puts $out "# position counts flops up to and including the element. inverters counts those on the wire from the"
puts $out "# element before (scan_in, a QN or a block's scan_out), and link_inverts is 1 where they invert the data."
puts $out "# Every flop inverts as well, because the chain leaves it from QN."
dict for {chain rows} $orders {
    foreach row $rows {
        puts $out "order\t$chain\t[join $row \t]"
    }
}
close $out
puts "handoff scan: [llength $summary] chains, [tcl::mathop::+ {*}[lmap row $summary { lindex $row 4 }]] flops, $::env(OUT)"
