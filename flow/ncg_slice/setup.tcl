set block ncg_slice
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/ncg_slice"}]
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set constraints constraints/ncg_slice_func.sdc

source flow/lib/platform.tcl
source flow/lib/stage.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
