source flow/ncg/setup.tcl
set views $::env(VIEWS)
set routed $::env(LIBS)
read_physical $::env(MACROS)
read_db $::env(DB)

# The slice's own abstract closes every layer that it uses over the whole outline and 0.023 um beyond, pins
# included, so the top could reach a pin on the edge only by a via on the pin itself, and the pins stand too
# close together for that. This copy keeps that abstract but for a band 1 um deep in front of each row of
# signal pins, where it states the routed slice's real shapes instead. The top routes against it and times
# the slice by its own views.
set band 1.0
set beyond 0.023
file mkdir $views
write_abstract_lef -bloat_factor 0 $views/ncg_slice_shapes.lef

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# rectangles by section (pin or obstruction), use and layer
proc rectangles {lines} {
    set found {}
    set section ""
    set use ""
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line]} { set section pin }
        if {[regexp {^\s*OBS} $line]} {
            set section obstruction
            set use ""
        }
        regexp {^\s*USE (\S+)} $line -> use
        regexp {^\s*LAYER (\S+)} $line -> layer
        if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> left bottom right top]} {
            dict lappend found [list $section $use $layer] [list $left $bottom $right $top]
        }
    }
    return $found
}

proc overlaps {a b} {
    lassign $a left bottom right top
    lassign $b other_left other_bottom other_right other_top
    expr {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom}
}

proc touches {a b} {
    lassign $a left bottom right top
    lassign $b other_left other_bottom other_right other_top
    expr {$left <= $other_right && $right >= $other_left && $bottom <= $other_top && $top >= $other_bottom}
}

# the parts of a rectangle outside a box
proc subtract {rect box} {
    if {![overlaps $rect $box]} { return [list $rect] }
    lassign $rect left bottom right top
    lassign $box box_left box_bottom box_right box_top
    set parts {}
    if {$box_left > $left} { lappend parts [list $left $bottom $box_left $top] }
    if {$box_right < $right} { lappend parts [list $box_right $bottom $right $top] }
    set inner_left [expr {max($left, $box_left)}]
    set inner_right [expr {min($right, $box_right)}]
    if {$box_bottom > $bottom} { lappend parts [list $inner_left $bottom $inner_right $box_bottom] }
    if {$box_top < $top} { lappend parts [list $inner_left $box_top $inner_right $top] }
    lmap part $parts {
        lassign $part left bottom right top
        if {$right - $left < 0.001 || $top - $bottom < 0.001} continue
        set part
    }
}

proc clip {rect box} {
    lassign $rect left bottom right top
    lassign $box box_left box_bottom box_right box_top
    list [expr {max($left, $box_left)}] [expr {max($bottom, $box_bottom)}] \
        [expr {min($right, $box_right)}] [expr {min($top, $box_top)}]
}

set own [read_lines $routed/ncg_slice.lef]
set shapes [rectangles [read_lines $views/ncg_slice_shapes.lef]]
file delete $views/ncg_slice_shapes.lef
regexp {SIZE (\S+) BY (\S+)} [join $own \n] -> width height

# bands in front of the signal pin rows, by layer
set bands {}
set pin_depth 0
dict for {key list} [rectangles $own] {
    lassign $key section use layer
    if {$section ne "pin" || $use ne "SIGNAL"} continue
    foreach pin $list {
        lassign $pin left bottom right top
        if {$bottom == 0} {
            dict lappend rows [list $layer south] $left $right
            set pin_depth [expr {max($pin_depth, $top)}]
        } elseif {$top == $height} {
            dict lappend rows [list $layer north] $left $right
            set pin_depth [expr {max($pin_depth, $height - $bottom)}]
        } elseif {$left == 0} {
            dict lappend rows [list $layer west] $bottom $top
            set pin_depth [expr {max($pin_depth, $right)}]
        } elseif {$right == $width} {
            dict lappend rows [list $layer east] $bottom $top
            set pin_depth [expr {max($pin_depth, $width - $left)}]
        }
    }
}
dict for {key ends} $rows {
    lassign $key layer side
    set low [expr {[tcl::mathfunc::min {*}$ends] - $band}]
    set high [expr {[tcl::mathfunc::max {*}$ends] + $band}]
    switch $side {
        south { set box [list $low -$beyond $high $band] }
        north { set box [list $low [expr {$height - $band}] $high [expr {$height + $beyond}]] }
        west { set box [list -$beyond $low $band $high] }
        east { set box [list [expr {$width - $band}] $low [expr {$width + $beyond}] $high] }
    }
    dict lappend bands $layer $box
}

# The real shapes in a band must be the slice's whole story there, so no memory may reach into one.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    dict for {layer boxes} $bands {
        foreach band_box $boxes {
            if {[overlaps $outline $band_box]} { error "slice abstract: [$inst getName] reaches into the pin band $band_box" }
        }
    }
}

# A pin's own wire stays an obstruction but for the notch in front of the pin, one pin depth and 0.1 um deep,
# so that a wire from outside can end on the pin clear of the end-of-line rules and nothing else passes there.
set notch [expr {$pin_depth + 0.1}]
proc clear_of_edge {rect} {
    global notch width height
    lassign $rect left bottom right top
    if {$bottom < $notch} { set bottom $notch }
    if {$top > $height - $notch} { set top [expr {$height - $notch}] }
    if {$left < $notch} { set left $notch }
    if {$right > $width - $notch} { set right [expr {$width - $notch}] }
    if {$right - $left < 0.001 || $top - $bottom < 0.001} { return {} }
    list $left $bottom $right $top
}

proc format_rect {rect} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect
}

set kept {}
set section ""
set replaced 0
foreach line $own {
    if {[regexp {^\s*OBS} $line]} { set section obstruction }
    if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        lappend kept $line
        continue
    }
    if {$section eq "obstruction" && [dict exists $bands $layer]
            && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> left bottom right top]} {
        set parts [list [list $left $bottom $right $top]]
        foreach box [dict get $bands $layer] {
            set parts [concat {*}[lmap part $parts { subtract $part $box }]]
        }
        set pins [expr {[dict exists $shapes [list pin SIGNAL $layer]] ? [dict get $shapes [list pin SIGNAL $layer]] : {}}]
        foreach box [dict get $bands $layer] {
            foreach shape [dict get $shapes [list obstruction "" $layer]] {
                if {![overlaps $shape $box]} continue
                set shape [clip $shape $box]
                foreach pin $pins {
                    if {[touches $shape $pin]} {
                        set shape [clear_of_edge $shape]
                        break
                    }
                }
                if {[llength $shape]} { lappend parts $shape }
            }
        }
        foreach part $parts { lappend kept [format_rect $part] }
        incr replaced [llength $parts]
        continue
    }
    lappend kept $line
}
# supply pins where the stacks land
# The top's IR analysis draws a block's current from the middle of each of its supply pin shapes. The M5 straps
# are therefore stated as pins only under the top's M8 strap of their own net, where the via stacks land, and
# as obstructions elsewhere, so that the top's figure ends at the stacks and the slice's own analysis, fed
# there, covers the straps between them.
source $slice_stacks
set landings [dict create VDD {} VSS {}]
foreach row $stack_rows {
    dict lappend landings VDD [list [expr {$row - $m8_spacing / 2 - $m8_width}] [expr {$row - $m8_spacing / 2}]]
    dict lappend landings VSS [list [expr {$row + $m8_spacing / 2}] [expr {$row + $m8_spacing / 2 + $m8_width}]]
}
set pinned {}
set covered {}
set pin ""
set layer ""
foreach line $kept {
    regexp {^\s*PIN (\S+)} $line -> pin
    if {[regexp {^\s*OBS} $line]} { set pin "" }
    regexp {^\s*LAYER (\S+)} $line -> layer
    if {[dict exists $landings $pin] && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> left bottom right top]} {
        set rest [list [list $left $bottom $right $top]]
        foreach landing [dict get $landings $pin] {
            lassign $landing low high
            set box [list $left $low $right $high]
            if {[overlaps [list $left $bottom $right $top] $box]} {
                lappend pinned [format_rect [clip [list $left $bottom $right $top] $box]]
            }
            set rest [concat {*}[lmap part $rest { subtract $part $box }]]
        }
        lappend covered {*}$rest
        continue
    }
    if {[regexp {^\s*OBS} $line]} {
        lappend pinned $line "    LAYER M5 ;" {*}[lmap rect $covered { format_rect $rect }]
        continue
    }
    lappend pinned $line
}
if {![llength $covered]} { error "slice abstract: no M5 supply strap found" }

set file [open $views/ncg_slice.lef w]
puts -nonewline $file [join $pinned \n]
close $file
puts "slice abstract: [llength [concat {*}[dict values $bands]]] pin bands, $replaced obstruction rectangles on their layers, [llength $covered] supply strap pieces stated as obstructions"

foreach corner {SS TT FF} {
    file copy -force $routed/ncg_slice_$corner.lib $views/ncg_slice_$corner.lib
}
