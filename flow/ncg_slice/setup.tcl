set block ncg_slice
source flow/lib/grade.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/ncg_slice$grade_suffix"}]
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set constraints constraints/ncg_slice${grade_suffix}_func.sdc

source flow/lib/platform.tcl
source flow/lib/stage.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# M5 strap pairs: the first 2.7 um in from the west edge, the rest about 10.8 um apart, every centre on an M5 track
proc strap_pairs {die_width} {
    set first 2.700
    set pairs [expr {int(round(($die_width - 2 * $first) / 10.8)) + 1}]
    set pitch [expr {0.048 * floor(($die_width - 2 * $first) / ($pairs - 1) / 0.048)}]
    list $first $pitch $pairs
}
