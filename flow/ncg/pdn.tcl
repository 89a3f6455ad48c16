source flow/ncg/setup.tcl
open_top_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set design [ord::get_db_block]
set die_width [microns [[$design getDieArea] dx]]
set die_height [microns [[$design getDieArea] dy]]
set slice_boxes [lmap inst [slices] { $inst getBBox }]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M5 strap pairs tie the rails of the bands and channels together. Twenty pairs span one slice and its channel,
# so the pattern repeats in each column and two pairs stand in every column channel, a quarter of the way in
# from each side. The M1 and M2 rails are thin, so no row end is left more than about 3 um from a strap.
set m5_width 0.504
set column_pitch [microns [expr {[[lindex $slice_boxes 1] xMin] - [[lindex $slice_boxes 0] xMin]}]]
set m5_pitch [expr {$column_pitch / 20}]
set channel_middle [microns [expr {([[lindex $slice_boxes 0] xMax] + [[lindex $slice_boxes 1] xMin]) / 2}]]
set first_pair [expr {$channel_middle - $m5_pitch / 2}]
set first_pair [expr {$first_pair - $m5_pitch * floor(($first_pair - 2 * $m5_width) / $m5_pitch)}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_width -pitch $m5_pitch \
    -offset [expr {$first_pair - 1.5 * $m5_width}] -snap_to_grid

# M8 pairs run the full width on the power rows, over the slices too, where they drop stacks to the slice straps.
# Long M8 straps stand at least 1 um apart.
foreach row [power_rows] {
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $die_height \
        -offset [expr {$row - ($m8_width + $m8_spacing) / 2}] -number_of_straps 1
}

# Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating like a chequerboard. M9 is thin, so it
# is covered with VDD and VSS straps of 2 um, the widest that M9 allows, eight pairs to a bump pitch, with a
# pair centred on every bump column.
set bump_pitch 50.0
set m9_width 2.0
set m9_pitch [expr {$bump_pitch / 8}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set first_column [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_row [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9_offset [expr {fmod($first_column - $m9_pitch / 4, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Vias above M5 need a wider cut pitch than pdngen chooses, or V6 and V8 break their spacing rules. The stacks
# from M8 to M5 keep eight rows of cuts, so that their M6 pads stay within M6's widest allowed wire (0.64 um).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# via stacks onto the slice straps
define_pdn_grid -name slices -macro -cells ncg_slice -voltage_domains CORE -halo $halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen

# bump feed points
# Each bump is modelled as points along the M9 straps of its own net under its 16 um pad.
set pad 16.0
set feed_step 2.0
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$design findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
}
set sources [open $build/power_bumps.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        set centre [expr {$first_column + $column * $bump_pitch}]
        set under [lmap x [lsort -real -unique [dict get $straps $net]] { expr {abs($x - $centre) <= $pad / 2 ? $x : [continue]} }]
        if {[llength $under] < 2} { error "the bumps of column $column cover [llength $under] $net straps" }
        for {set row 0} {$row < $bump_rows} {incr row} {
            if {($column + $row) % 2 != ($net eq "VDD" ? 0 : 1)} continue
            set y [expr {$first_row + $row * $bump_pitch}]
            foreach x $under {
                for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $feed_step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage 3_pdn
