set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set late $::env(LATE)
set early $::env(EARLY)
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set label "crosstalk $level $mode $corner late $late early $early"

proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

set needed [dict get {slice {SLICE_NETLIST SLICE_SPEF SDC} top {TOP_NETLIST TOP_SPEF VIEWS SDC}
    flat {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC}} $level]
foreach name $needed {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
    }
}
foreach name {LIBERTY SCALED TABLE REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach factor [list $late $early] {
    if {![string is double -strict $factor] || $factor < 0} { fail "coupling factor '$factor' is not a number of zero or more" }
}

# libraries, the sequential ones from copies whose clock gates pass the clock in shift mode
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [list $::env(LIBERTY)/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
foreach flavour {LVT RVT SLVT} {
    lappend libraries $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        lappend libraries $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
}
if {$level eq "top"} {
    lappend libraries $::env(VIEWS)
} else {
    foreach memory {fakeram7_256x32 fakeram_256x64 fakeram_256x128} { lappend libraries $nldm/$memory.lib }
}
foreach library $libraries {
    if {![file exists $library]} { fail "$library does not exist" }
    read_liberty $library
}

# netlists
if {$level ne "top"} { read_verilog $::env(SLICE_NETLIST) }
if {$level ne "slice"} { read_verilog $::env(TOP_NETLIST) }
link_design [expr {$level eq "slice" ? "ncg_slice" : "ncg"}]
set slices {}
if {$level ne "slice"} {
    set slices [get_cells -filter "ref_name == ncg_slice" *]
    if {[llength $slices] != 8} { fail "[llength $slices] slices in $::env(TOP_NETLIST), not 8" }
}

# The timer's own reduction factor took every factor above zero as 1, so a factor other than 1 reads a copy of
# sign-off's file with the coupling scaled. A file read with -min or -max alone replaces what that side held, so
# each side's files are kept under a name and the scene is made from the two.
proc spef_for {level factor} {
    set original $::env([string toupper $level]_SPEF)
    if {$factor == 1} { return $original }
    set copy $::env(SCALED)/${level}_${::corner}_x[format %g $factor].spef
    if {![file exists $copy]} { fail "$copy does not exist" }
    return $copy
}
set sides [expr {$late == $early ? {late} : {late early}}]
foreach side $sides {
    set factor [set $side]
    set files [list [spef_for [expr {$level eq "slice" ? "slice" : "top"}] $factor] {}]
    if {$level eq "flat"} {
        foreach slice $slices { lappend files [spef_for slice $factor] [get_full_name $slice] }
    }
    foreach {path instance} $files {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
        if {$divider ne "/"} { fail "$path divides names with '$divider', which this script does not read" }
        read_spef -name $side {*}[expr {$instance eq "" ? {} : [list -path $instance]}] $path
    }
}
define_scene default -liberty $libraries -spef_min [lindex $sides end] -spef_max late

# drivers without parasitics count only where their net has a load
foreach side $sides {
    with_output_to_variable annotation [list report_parasitic_annotation -name $side -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "report_parasitic_annotation gave no count for the $side side"
    }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net eq "NULL"} { set net "" }
        if {$net eq "" && $pin ne ""} continue
        if {$net eq ""} {
            lappend bare "$name (not found)"
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] of $unannotated drivers without parasitics have loads on the $side side: [lrange $bare 0 19]"
    }
}

# Constraints as sign-off resolved them, in ns. They come after the scene, whose parasitics would otherwise
# leave out the port loads.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)
set_cmd_units -time ps -capacitance fF
if {$level eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# every end with its worst path, in the columns of sign-off's timing tables
set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $ends]} { fail "no timed path found" }
set table [open $::env(TABLE) w]
set worst {}
set below 0
foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    set pin [$end pin]
    puts $table [join [list slack $delay [$end check_role] [$pin is_top_level_port] [format %.6f $slack] \
        [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
    if {$slack < 0} { incr below }
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
}
close $table

set report [open $::env(REPORT) w]
puts $report "$label"
puts $report "constraints $::env(SDC)"
foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF VIEWS} {
    if {$name in $needed} { puts $report "[string tolower $name] $::env($name)" }
}
puts $report "coupling factor $late on late paths and $early on early paths\n"
close $report
report_checks -path_delay $delay -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $::env(REPORT)

set crossing ""
if {$level eq "flat"} {
    set boundary [get_pins -of_objects $slices]
    set paths [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { fail "no timed path across the slice boundary" }
    set path [lindex $paths 0]
    set crossing [format "; across the slice boundary %.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    report_checks -path_delay $delay -through $boundary -fields {slew cap fanout} -digits 2 >> $::env(REPORT)
}

puts [format "DONE %s: worst %.1f ps at %s, %d of %d ends below zero%s" $label \
    [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1] $below [llength $ends] $crossing]
