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
