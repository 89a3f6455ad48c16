set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set label "flat $mode $corner $check"
foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC} {
    if {$name eq "SDC" && $::env(SDC) eq ""} continue
    if {![file exists $::env($name)]} {
        puts "FAIL $label: $::env($name) does not exist"
        exit 1
    }
}

# The sequential library comes from a copy whose clock gates pass the clock while their test enable is held
# high. With the kit's own, every register behind a gate goes untimed in shift.
source flow/lib/platform.tcl
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set sequential $::env(SEQUENTIAL)/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
if {![file exists $sequential]} {
    puts "FAIL $label: $sequential does not exist"
    exit 1
}
read_liberty $sequential
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ncg
set slices [get_cells -filter "ref_name == ncg_slice" *]
if {[llength $slices] != 8} {
    puts "FAIL $label: [llength $slices] slices in $::env(TOP_NETLIST), not 8"
    exit 1
}

# parasitics, the slices' by instance
foreach path [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    if {$divider ne "/"} {
        puts "FAIL $label: $path divides names with '$divider', which this script does not read"
        exit 1
    }
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Routed levels take the constraints as the top's sign-off resolved them, in ns, so that port delays count from
# the mean clock arrival at the top's own registers as there, and not at every register of the flat design.
if {$::env(SDC) ne ""} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $::env(SDC)
    set_cmd_units -time ps -capacitance fF
} else {
    if {$::env(CLOCKS) eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/ncg_$mode.sdc
}

# the memories have a typical view only
set memories [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# drivers without parasitics count only where their net has a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL $label: report_parasitic_annotation gave no count"
    exit 1
}
set bare {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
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

# worst paths, and the worst across the slices' boundary
set report [open $::env(REPORT) w]
puts $report "$label, $::env(PARASITICS), clocks $::env(CLOCKS)"
puts $report "netlists $::env(SLICE_NETLIST) and $::env(TOP_NETLIST)"
puts $report "parasitics $::env(SLICE_SPEF) for each slice and $::env(TOP_SPEF)"
puts $report "constraints [expr {$::env(SDC) ne "" ? $::env(SDC) : "constraints/ncg_$mode.sdc"}]\n"
puts $report "[llength $bare] of $unannotated drivers without parasitics have loads: [lrange $bare 0 19]"
close $report
report_checks -path_delay $delay -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay $delay -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
set boundary [get_pins -of_objects $slices]
report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay $delay -through $boundary -fields {slew cap fanout} -digits 1 >> $::env(REPORT)

proc worst {paths} {
    if {[llength $paths] == 0} { return "" }
    set path [lindex $paths 0]
    list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]
}
set overall [worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]]
set crossing [worst [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack -group_path_count 1]]
if {$overall eq "" || $crossing eq ""} {
    puts "FAIL $label: no timed path found"
    exit 1
}
set met [expr {[lindex $overall 0] >= 0 && [llength $bare] == 0}]
puts [format "%s %s: worst slack %.1f ps at %s; across the slice boundary %.1f ps at %s; %d loaded nets without parasitics; %s, clocks %s; report %s" \
    [expr {$met ? "PASS" : "FAIL"}] $label {*}$overall {*}$crossing [llength $bare] $::env(PARASITICS) $::env(CLOCKS) $::env(REPORT)]
exit [expr {!$met}]
