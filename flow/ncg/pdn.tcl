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
foreach row [power_rows] {
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $die_height \
        -offset [expr {$row - $m8_width - $m8_spacing / 2}] -number_of_straps 2
}

# Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating like a chequerboard. Each bump column
# carries an M9 pair about as wide as a bump pad, and every bump lands on the strap of its own net. M9 is
# thin, so the width of these straps sets most of the drop from the bumps to the slices.
set bump_pitch 50.0
set m9_width 8.0
set m9_spacing 1.0
set bump_columns [expr {int(round($die_width / $bump_pitch))}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set first_column [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_row [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$first_column - $m9_width - $m9_spacing / 2}]

# Vias above M5 need a wider cut pitch than pdngen chooses, or V6 and V8 break their spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# via stacks onto the slice straps
define_pdn_grid -name slices -macro -cells ncg_slice -voltage_domains CORE -halo $halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen

# bump feed points
# Each bump is modelled as points along its own M9 strap under a 16 um pad.
set pad 16.0
set feed_step 2.0
set sources [open $build/power_bumps.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} side {-1 1} {
    set points {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            if {($column + $row) % 2 != ($net eq "VDD" ? 0 : 1)} continue
            set x [expr {$first_column + $column * $bump_pitch + $side * ($m9_width + $m9_spacing) / 2}]
            set y [expr {$first_row + $row * $bump_pitch}]
            for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $feed_step}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

save_stage 3_pdn
