source flow/ncg/setup.tcl
open_top_stage 3_pdn

# The slice's own IR analysis is fed where the top's via stacks land on its M5 straps. These are read from the
# top's grid as built, in slice coordinates, and must be the same in every slice.
set design [ord::get_db_block]
set landings {}
foreach inst [slices] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set points {}
        foreach swire [[$design findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {[[$via getBottomLayer] getName] ne "M5"} continue
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                lappend points [format {["M5", %.3f, %.3f]} [microns [expr {$x - [$box xMin]}]] [microns [expr {$y - [$box yMin]}]]]
            }
        }
        dict set landings [$inst getName] $net [lsort -unique $points]
    }
}
set first [lindex [dict keys $landings] 0]
dict for {name nets} $landings {
    if {$nets ne [dict get $landings $first]} { error "the stacks on $name do not land where those on $first do" }
}

set sources [open $build/slice_stacks.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points [dict get $landings $first $net]
    if {![llength $points]} { error "no $net stack lands on $first" }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "stack sources: [llength $points] on $net"
}
close $sources
