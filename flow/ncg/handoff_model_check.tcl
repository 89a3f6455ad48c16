source flow/lib/platform.tcl

proc fail {message} {
    puts "FAIL model check: $message"
    exit 1
}

foreach name {BLOCK CORNER NETLIST SPEF SDC MODEL BOUND OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {NETLIST SPEF SDC MODEL} {
    if {![file isfile $::env($name)] || ![file readable $::env($name)]} { fail "$name $::env($name) can't be read" }
}
if {![string is double -strict $::env(BOUND)] || $::env(BOUND) < 0} { fail "BOUND $::env(BOUND) is no time in ps" }
set block $::env(BLOCK)
set corner $::env(CORNER)
set bound $::env(BOUND)
set out $::env(OUT)
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]
set clock_slew [expr {[info exists ::env(CLOCK_SLEW)] ? $::env(CLOCK_SLEW) : 0}]
file mkdir $out

# constraints without port drivers and port delays
# Every port is timed from or to the edge at the clock port, with no delay of its own, so the arcs come out
# as the model states them.
# The project's own sourced files are written in first, since each grade's file sources the shared one.
proc sdc_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            lappend found {*}[sdc_lines $included]
        } else {
            lappend found [list $path $line]
        }
    }
    return $found
}
set kept [open $out/${block}_arcs.sdc w]
foreach entry [sdc_lines $::env(SDC)] {
    lassign $entry path line
    if {[regexp {^\s*(set_driving_cell|set_input_transition|set_input_delay|set_output_delay)\s} $line]} {
        if {[string match {*\\} [string trimright $line]]} { fail "$path: a line goes on over several lines: $line" }
        continue
    }
    puts $kept $line
}
close $kept

# ports of the block, from the netlist's module header
set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
if {![regexp -indices "(?:^|\n)module\\s+$block\\s*\\(" $netlist at]} { fail "$::env(NETLIST) holds no module $block" }
set start [lindex $at 0]
set end [string first "\nendmodule" $netlist $start]
set ports {}
foreach line [split [string range $netlist $start $end] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
        lappend ports $direction [string trim $range] $name
    }
}
unset netlist
if {![llength $ports]} { fail "module $block in $::env(NETLIST) declares no port" }

# worst path of each port and edge, as {class port edge} {time endpoint}
# A setup time counts the data arrival and the check's own margin against the clock's early arrival at the
# register, a hold time the reverse, both without the clock uncertainty, which the level above adds itself.
proc time_arcs {} {
    global clock_slew
    set clocks [all_clocks]
    if {[llength $clocks] != 1} { error "[llength $clocks] clocks, the check times one" }
    set clock [lindex $clocks 0]
    if {[lindex [$clock waveform] 0] != 0} { error "[get_name $clock] rises at [lindex [$clock waveform] 0], not at 0" }
    set clock_ports [lmap pin [get_property $clock sources] { get_full_name $pin }]
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock [all_outputs]

    set arcs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set direction [get_property $port direction]
        foreach edge {rise fall} {
            foreach delay {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                }
                foreach end $ends {
                    set role [$end check_role]
                    set arrival [sta::time_sta_ui [$end data_arrival_time]]
                    set margin [sta::time_sta_ui [$end margin]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    switch $role {
                        setup - recovery - {clock gating setup} {
                            set class setup
                            set time [expr {$arrival + $margin - $latency}]
                        }
                        hold - removal - {clock gating hold} {
                            set class hold
                            set time [expr {$latency + $margin - $arrival}]
                        }
                        {output setup} - {output hold} {
                            set class [expr {$delay eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
                            if {$direction eq "input"} { set class [expr {$delay eq "max" ? "through_late" : "through_early"}] }
                            set time $arrival
                        }
                        default { error "$name $edge: a path ends in a $role check" }
                    }
                    set key [list $class $name $edge]
                    set worse 1
                    if {[dict exists $arcs $key]} {
                        set before [lindex [dict get $arcs $key] 0]
                        set worse [expr {$class in {clock_to_output_early through_early} ? $time < $before : $time > $before}]
                    }
                    if {$worse} { dict set arcs $key [list $time [get_full_name [$end pin]]] }
                }
            }
        }
    }
    return $arcs
}

# the model, on its own in a wrapper with the same constraints
# The model is timed first, because once the netlist is read its module would stand in for the model's cell.
# The constraints' derates then scale the model's clock to output, as at the level above, and leave its setup
# and hold times as they are.
read_timing $corner $macros
if {[catch {
    read_liberty $::env(MODEL)
    if {![llength [get_lib_cells -quiet */$block]]} { error "$::env(MODEL) holds no cell $block" }
    set wrapper [open $out/${block}_model.v w]
    puts $wrapper "module ${block}_model ([join [lmap {direction range name} $ports { set name }] {, }]);"
    foreach {direction range name} $ports { puts $wrapper "  $direction $range $name;" }
    puts $wrapper "  $block model ([join [lmap {direction range name} $ports { format .%s(%s) $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/${block}_model.v
    link_design ${block}_model
    if {[[get_cells model] liberty_cell] eq "NULL"} { error "the wrapper's $block is no cell of $::env(MODEL)" }
    set ::clock_tree_built 1
    read_sdc $out/${block}_arcs.sdc
    set model [time_arcs]
} error]} { fail "timing the model: $error" }

# the routed netlist with its extracted wires
if {[catch {
    read_verilog $::env(NETLIST)
    link_design $block
    if {[llength [get_cells -quiet model]]} { error "the design from $::env(NETLIST) still holds the wrapper" }
    read_spef $::env(SPEF)
    read_sdc $out/${block}_arcs.sdc
    set direct [time_arcs]
} error]} { fail "timing the netlist: $error" }
if {![dict size $direct]} { fail "no arc of $block is timed" }

# differences, the model's time less the direct one
# An optimistic difference is one by which the level above, timing the model, would find more slack than
# there is: a smaller setup or hold time or latest clock to output, or a larger earliest one. The bound
# applies to it, and the other side, which costs margin only, is reported.
set table [open $out/${block}_${corner}_arcs.tsv w]
puts $table "class\tport\tedge\tdirect_ps\tmodel_ps\tdifference_ps\toptimism_ps\tendpoint"
set rows {}
set missing {}
foreach key [lsort [dict keys [dict merge $direct $model]]] {
    lassign $key class port edge
    if {![dict exists $direct $key] || ![dict exists $model $key]} {
        lappend missing "$class $port $edge [expr {[dict exists $model $key] ? {only in the model} : {not in the model}}]"
        continue
    }
    lassign [dict get $direct $key] time endpoint
    set modelled [lindex [dict get $model $key] 0]
    set difference [expr {$modelled - $time}]
    set optimism [expr {$class in {clock_to_output_early through_early} ? $difference : -$difference}]
    lappend rows [list $class $port $edge $time $modelled $difference $optimism $endpoint]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $class $port $edge $time $modelled $difference $optimism $endpoint]
}
close $table
if {![llength $rows]} { fail "no arc is timed in both the model and the netlist" }

puts "model [file tail $::env(MODEL)] against $block at $corner, clock slew $clock_slew ps, bound $bound ps"
puts [format "%-22s %6s %9s %9s %9s %10s %12s" class arcs mean_ps least_ps most_ps optimism_ps pessimism_ps]
foreach class {setup hold clock_to_output_late clock_to_output_early through_late through_early} {
    set selected [lsearch -all -inline -index 0 $rows $class]
    if {![llength $selected]} continue
    set differences [lmap row $selected { lindex $row 5 }]
    set optimism [lmap row $selected { lindex $row 6 }]
    puts [format "%-22s %6d %9.2f %9.2f %9.2f %10.2f %12.2f" $class [llength $selected] \
        [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
        [tcl::mathfunc::max 0 {*}$optimism] [expr {-[tcl::mathfunc::min 0 {*}$optimism]}]]
}
puts "most optimistic arcs"
set ranked [lsort -real -decreasing -index 6 $rows]
foreach row [lrange $ranked 0 9] {
    puts [format "  %+8.2f  %-22s %-20s %-4s direct %8.2f  model %8.2f  %s" [lindex $row 6] {*}[lrange $row 0 4] [lindex $row 7]]
}
puts "most pessimistic arcs"
foreach row [lrange [lreverse $ranked] 0 9] {
    puts [format "  %+8.2f  %-22s %-20s %-4s direct %8.2f  model %8.2f  %s" [lindex $row 6] {*}[lrange $row 0 4] [lindex $row 7]]
}
foreach line $missing { puts "  missing: $line" }

set worst [lindex $ranked 0 6]
if {[llength $missing]} { fail "[llength $missing] arcs are timed on one side only" }
if {$worst > $bound} { fail [format "%s %s %s is %.2f ps optimistic, more than %s ps" {*}[lrange [lindex $ranked 0] 0 2] $worst $bound] }
puts [format "PASS model check: %d arcs, none more than %s ps optimistic, the most %.2f ps" [llength $rows] $bound $worst]
