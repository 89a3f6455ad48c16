source flow/lib/platform.tcl
set_thread_count 4
set macros $::env(MACROS)
read_physical $macros
read_timing SS $macros
if {[info exists ::env(SLICE_LEF)]} {
    read_lef $::env(SLICE_LEF)
    read_liberty $::env(SLICE_LIBERTY)
}
read_def $::env(DEF)
source $platform/setRC.tcl

# the top's long wires run on M4 to M7, as in its placement
if {[info exists ::env(SIGNAL_LAYERS)]} {
    set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
}
estimate_parasitics -placement -spef_file $::env(SPEF)
