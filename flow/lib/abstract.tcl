source flow/lib/platform.tcl
set block $::env(BLOCK)
set views $::env(VIEWS)
set corner $::env(CORNER)
set macros $::env(MACROS)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_physical $macros
read_timing $corner $macros

# hardened blocks inside, by their own views of this corner
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
foreach {name folder} $blocks {
    read_lef $folder/$name.lef
    read_liberty $folder/${name}_$corner.lib
}

read_db $::env(DB)

# a routed block brings its extracted wires and its built tree
set routed [info exists ::env(SPEF)]
if {$routed} {
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
}

# constraints without port drivers
# The driving cells name the slow library, and the model would count them into every arc at every corner.
file mkdir $views
set source [open $::env(SDC)]
set kept [open $views/${block}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $kept $line }
}
close $source
close $kept
read_sdc $views/${block}_views.sdc
if {!$routed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# One corner per session, so that every view keeps its own clock-to-output.
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib

# The abstract closes every layer that the block uses over the whole outline, also where a block that is not
# routed yet leaves a layer open but for the power straps.
write_abstract_lef -bloat_occupied_layers $views/$block.lef
