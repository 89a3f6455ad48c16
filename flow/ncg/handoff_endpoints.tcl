# The kit's libraries of one corner as read_timing reads them, but for the sequential one, which comes from
# the copy of flow/ncg/handoff_liberty.py in the folder LIBERTY. The kit's own file stops the clock at every
# clock gate in shift mode, where the test enable is held high.
proc read_gated_timing {corner macros args} {
    global nldm
    set sequential $::env(LIBERTY)/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    if {![file exists $sequential]} { error "$sequential is missing, flow/ncg/handoff_liberty.py writes it" }
    read_liberty {*}$args $sequential
    foreach flavour {LVT RVT SLVT} {
        read_liberty {*}$args $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$args $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $macros {
        read_liberty {*}$args $nldm/$macro.lib
    }
}

# endpoints with a setup check and with a hold check, counted once each
proc constrained_endpoints {} {
    set counts {}
    foreach delay {max min} {
        set pins {}
        foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set pins [get_full_name [$path pin]] 1
        }
        lappend counts $delay [dict size $pins]
    }
    return $counts
}

# The same count from sign-off's record of its own timing run (sta.tsv of the mode and corner). Sign-off
# writes one slack line for each endpoint of each path group, with the side (max or min) in the second field
# and the endpoint pin in the sixth, so the distinct pins of a side are its constrained endpoints.
proc signoff_endpoints {facts} {
    set file [open $facts]
    set pins {max {} min {}}
    set complete 0
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set fields [split $line \t]
        switch [lindex $fields 0] {
            slack {
                lassign $fields - side - - - pin
                if {[llength $fields] != 7 || ![dict exists $pins $side] || $pin eq ""} {
                    close $file
                    error "$facts line $number: unexpected slack line"
                }
                dict set pins $side $pin 1
            }
            end { set complete 1 }
        }
    }
    close $file
    if {!$complete} { error "$facts has no end line, the run did not finish" }
    set counts {}
    foreach side {max min} {
        set count [dict size [dict get $pins $side]]
        if {!$count} { error "$facts holds no $side slack" }
        lappend counts $side $count
    }
    return $counts
}
