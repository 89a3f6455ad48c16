source flow/lib/platform.tcl
read_physical {}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# changed nets and cells
# The names are split on white space only, so that brackets and backslashes stay as written. A name that the
# DEF escaped is also looked up with its brackets escaped.
proc find_changed {kind variable} {
    global block
    set found {}
    foreach name [regexp -all -inline {\S+} $::env($variable)] {
        set object NULL
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            set object [$block find$kind $candidate]
            if {$object ne "NULL"} break
        }
        if {$object eq "NULL"} { error "rev2_picture: $variable names $name, which $::env(DEF) does not hold" }
        lappend found $object
    }
    return $found
}
set nets [find_changed Net NETS]
set cells [find_changed Inst CELLS]
if {![llength $nets] && ![llength $cells]} { error "rev2_picture: NETS and CELLS name nothing" }

# bounding box of the cells and of every wire and via of the nets
set xs {}
set ys {}
foreach cell $cells {
    set box [$cell getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "rev2_picture: net [$net getName] has no routing" }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend xs [$shape xMin] [$shape xMax]
            lappend ys [$shape yMin] [$shape yMax]
        }
    }
}

# 10 um around the changes, within the die
set margin [expr {10 * $micron}]
set die [$block getDieArea]
set left [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($micron)}]
set bottom [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($micron)}]
set right [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($micron)}]
set top [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($micron)}]
puts "rev2_picture: [llength $nets] nets and [llength $cells] cells, area $left $bottom $right $top um"

# spare cells within 5 um of each other share one list of names
set gap [expr {5 * $micron}]
set groups {}
foreach cell $cells {
    set box [$cell getBBox]
    set match -1
    set index 0
    foreach group $groups {
        lassign $group members x0 y0 x1 y1
        if {[$box xMin] < $x1 + $gap && [$box xMax] > $x0 - $gap && [$box yMin] < $y1 + $gap && [$box yMax] > $y0 - $gap} {
            set match $index
            break
        }
        incr index
    }
    if {$match < 0} {
        lappend groups [list [list $cell] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign [lindex $groups $match] members x0 y0 x1 y1
        lset groups $match [list [linsert $members end $cell] \
            [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}

# Highlights, labels and rulers exist only while the GUI runs, so the picture is saved from a script that the
# GUI runs offscreen. The GUI closes when the script ends.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.025}]
set text_size 22
set line [expr {1.4 * $text_size * $resolution}]
file delete $::env(IMAGE)
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false

    # changed wires alone, over the placed cells
    foreach net $nets {
        gui::focus_net $net
        gui::highlight_net [$net getName] 1
    }
    foreach cell $cells {
        gui::highlight_inst [$cell getName] 2
    }

    # names of the spares above each group, on the side toward the middle of the picture
    foreach group $groups {
        lassign $group members x0 y0 x1 y1
        if {($x0 + $x1) / 2.0 / $micron < ($left + $right) / 2} {
            set x [expr {$x1 / double($micron) + 0.5}]
            set anchor "bottom left"
        } else {
            set x [expr {$x0 / double($micron) - 0.5}]
            set anchor "bottom right"
        }
        set listed {}
        foreach cell $members {
            lappend listed [list [[$cell getBBox] yMin] [[$cell getBBox] xMin] [$cell getName]]
        }
        set y [expr {$y1 / double($micron) + 0.5}]
        foreach entry [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $listed]] {
            gui::add_label $x $y [lindex $entry 2] $anchor white $text_size
            set y [expr {$y + $line}]
        }
        gui::add_label $x $y "spare cells" $anchor cyan $text_size
    }

    # legend and scale
    set x [expr {$left + 1}]
    set y [expr {$top - 1}]
    gui::add_label $x $y "wires of the [llength $nets] nets routed again" "top left" yellow $text_size
    gui::add_label $x [expr {$y - $line}] "[llength $cells] spare cells used" "top left" cyan $text_size
    set scale 1
    foreach length {2 5 10 20 50 100} {
        if {$length <= ($right - $left) / 5} { set scale $length }
    }
    gui::add_ruler [expr {$left + 1}] [expr {$bottom + 1}] [expr {$left + 1 + $scale}] [expr {$bottom + 1}]
    gui::add_label [expr {$left + 1 + $scale + 0.5}] [expr {$bottom + 1}] "$scale um" "left center" white $text_size

    save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(IMAGE)
} false
if {![file exists $::env(IMAGE)]} { error "rev2_picture: $::env(IMAGE) was not written" }
