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
# The driving cells name the slow library, and a model that took them in would carry them into every arc at every
# corner. Each grade's file sources the shared one, so the project's sourced files are written in before the
# drivers are left out. A file from elsewhere stays sourced, and must set no driver.
proc view_constraints {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
            lappend kept {*}[view_constraints $included]
        } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string match {*\\} [string trimright $line]]} { error "$path: a port driver goes on over several lines: $line" }
        } elseif {[regexp {^[^#]*set_driving_cell} $line]} {
            error "$path: a port driver that can't be left out: $line"
        } else {
            if {[regexp {^\s*source\s+(\S+)} $line -> other]} {
                set file [open $other]
                set text [read $file]
                close $file
                if {[regexp -line {^[^#]*set_driving_cell} $text]} { error "$path: $other sets a port driver" }
            }
            lappend kept $line
        }
    }
    return $kept
}
set lines [view_constraints $::env(SDC)]
file mkdir $views
set kept [open $views/${block}_views.sdc w]
puts $kept [join $lines \n]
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
