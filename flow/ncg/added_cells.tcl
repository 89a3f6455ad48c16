source flow/ncg/setup.tcl
source flow/ncg/backend.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/${stage}_added.rpt"}]
open_top_corners $stage
set ::clock_tree_built 1
read_layout_constraints
set design [ord::get_db_block]

# cells by class, from the names that each step gives its cells
set classes {
    hold*        hold
    rebuffer*    setup
    split*       setup
    clone*       setup
    remap*       setup
    load_slew*   slew_load
    max_length*  slew_load
    max_cap*     slew_load
    wire*        slew_load
    input*       ports
    output*      ports
    clkbuf*      clock
    clock_*      clock
    eco_*        eco
    TAP*         physical
    PHY_*        physical
    FILLER*      physical
}
proc cell_class {inst} {
    global classes
    set master [[$inst getMaster] getName]
    if {$master eq "ncg_slice"} { return slices }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    foreach {pattern class} $classes {
        if {[string match $pattern [$inst getName]]} { return $class }
    }
    return synthesis
}
set counts {}
foreach inst [$design getInsts] {
    dict incr counts [cell_class $inst]
}
set file [open $report w]
puts $file "cells of $build/$stage by class"
set own 0
dict for {class count} $counts {
    puts $file [format "  %-10s %6d" $class $count]
    if {$class ni {slices physical}} { incr own $count }
}
puts $file [format "  %-10s %6d" own $own]

# hold buffers by the paths that they serve
# Each chain of hold buffers is followed to the pins that it drives, and the hold path to each such pin is read
# at FF: its start and end unit, the clock arrivals at both registers and the pessimism that the common part
# of their clock paths takes back.
foreach corner $corners {
    if {[file exists $build/$stage.spef]} { read_spef -corner $corner $build/$stage.spef }
}
proc unit_of {name} {
    if {[regexp {^slice\[} $name] || [regexp {^slices?\.} $name]} { return slice }
    if {[regexp {^([a-z_]+)[.\[]} $name -> unit]} { return $unit }
    return $name
}
proc hold_ends {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            if {[string match hold* [[$sink getInst] getName]]} {
                lappend found {*}[hold_ends [$sink getInst]]
            } else {
                lappend found "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            }
        }
        foreach bterm [[$iterm getNet] getBTerms] { lappend found [$bterm getName] }
    }
    return $found
}
set ends {}
foreach inst [$design getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set reached [lsort -unique [hold_ends $inst]]
    foreach end $reached {
        dict set ends $end [expr {([dict exists $ends $end] ? [dict get $ends $end] : 0) + 1.0 / [llength $reached]}]
    }
}
set groups {}
set pessimism {}
foreach {end buffers} $ends {
    set pins [get_pins -quiet $end]
    if {![llength $pins]} { set pins [get_ports -quiet $end] }
    if {![llength $pins]} continue
    with_output_to_variable text {report_checks -path_delay min -scene FF -to $pins -format full_clock_expanded -digits 1}
    if {![regexp {Startpoint: (\S+)} $text -> start]} continue
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    set pin [lindex [split $end /] end]
    regsub {\[[0-9]+\]$} $pin {} pin
    set crpr 0.0
    regexp {clock reconvergence pessimism\s+(-?[0-9.]+)} $text -> crpr
    set key "$start_unit -> $end_unit ($pin)"
    dict set groups $key [expr {([dict exists $groups $key] ? [dict get $groups $key] : 0) + $buffers}]
    dict lappend pessimism $key $crpr
}
puts $file "\nhold buffers by the hold path of the pin that they drive (FF), with the mean pessimism taken back"
foreach key [lsort -command {apply {{a b} {expr {[dict get $::groups $b] > [dict get $::groups $a] ? 1 : -1}}}} [dict keys $groups]] {
    set values [dict get $pessimism $key]
    puts $file [format "  %6.0f  %-50s %3d ends, crpr %5.1f ps" [dict get $groups $key] $key [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
# power of the top's own cells at SS, inputs toggling in one cycle of ten, for comparing layouts only
set_power_activity -input -activity 0.1
with_output_to_variable text {report_power -corner SS}
if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> leakage total]} { error "no power total" }
puts $file [format "\npower of the own cells at SS, input activity 0.1: %.1f mW, leakage %.2f mW" [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
close $file
puts "added cells: $report"
