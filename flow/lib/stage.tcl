proc open_stage {stage {corners SS}} {
    global block build macros
    read_physical $macros
    if {[llength $corners] > 1} {
        read_corners $corners $macros
    } else {
        read_timing $corners $macros
    }
    read_db $build/$stage.odb
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

proc read_constraints {sdc} {
    global platform
    tee -variable messages [list read_sdc $sdc]
    if {[string match "*not found*" $messages]} { error "$sdc names objects that the design lacks" }
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
}

proc report_stage {stage} {
    global build
    set report $build/$stage.rpt
    report_design_area > $report
    report_worst_slack -max >> $report
    report_tns >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set flavours {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    set file [open $report a]
    dict for {flavour count} $flavours {
        puts $file [format "cells %-2s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $file
}

proc check_constraints {stage} {
    global build
    set report $build/$stage.constraints.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
    if {[file size $report]} { error "constraints leave gaps, see $report" }
}

proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# every end's worst slack on one side, with its start, as lines of sign-off's timing tables
proc write_end_slacks {file side} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set out [open $file w]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set start [lindex [[$end path] pins] end]
        puts $out [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $side $check [expr {[$end slack] * 1e9}] \
            [get_full_name [$end pin]] [get_full_name $start]]
    }
    close $out
}
