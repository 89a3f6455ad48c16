source flow/lib/platform.tcl
source flow/ncg/handoff_endpoints.tcl
set block $::env(BLOCK)
set mode $::env(MODE)
set corners {SS TT FF}
set macros $::env(MACROS)

define_corners {*}$corners
foreach corner $corners {
    read_gated_timing $corner $macros -corner $corner
}
foreach {name folder} [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}] {
    foreach corner $corners {
        read_liberty -corner $corner $folder/${name}_$corner.lib
    }
}
read_verilog $::env(NETLIST)
link_design $block
read_spef $::env(SPEF)

# the committed constraints, with port delays counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every port delay now names its reference register. The file keeps the session's units (ps and fF, as the
# kit's Liberty states them), so set_units is written first for a reader that checks them.
set written $::env(OUT).written
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
file delete $written
# Each library of a memory is read once for every corner, so its derates come out three times.
set out [open $::env(OUT) w]
puts $out "set_units -time ps -capacitance fF"
set seen {}
foreach line [split [string trimright $text \n] \n] {
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    puts $out $line
}
close $out

# mean arrival and the reference register's own latency, at each corner
set report [open $::env(LATENCY) w]
puts $report "block\tmode\tclock\tcorner\tmean_ps\treference_ps\treference_pin"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference ""
    foreach key [array names ::clock_arrival::chosen $name,*] { set reference $::clock_arrival::chosen($key) }
    foreach corner $corners {
        set mean [mean_clock_arrival $name $corner]
        if {$reference eq ""} {
            puts $report [format "%s\t%s\t%s\t%s\t%.1f\t-\t-" $block $mode $name $corner $mean]
            continue
        }
        set own [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name $corner]
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%s" $block $mode $name $corner $mean \
            [sta::time_sta_ui $own] [get_full_name $reference]]
    }
}
close $report

puts "handoff sdc: $block $mode, [constrained_endpoints] constrained endpoints, $::env(OUT)"
