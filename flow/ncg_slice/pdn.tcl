source flow/ncg_slice/setup.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# supply straps
# M5 strap pairs are the supply pins of the slice, where the top lands its via stacks, about 10.8 um apart
# the outer pairs run over the narrow edge memories, so that the M4 supply pins of every memory meet both nets,
# and every strap centre stays on an M5 track
set design [ord::get_db_block]
set die_width [um [[$design getDieArea] dx]]
set die_height [um [[$design getDieArea] dy]]
set strap_width 0.504
set strap_gap 0.504
lassign [strap_pairs $die_width] first_strap strap_pitch pairs

define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
    -offset $first_strap -number_of_straps [expr {2 * $pairs}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -macro -cells {fakeram.*} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies

# stack rows
# The top's stacks land on every strap about every 17 um, at the same heights in every slice. At 19 um (eight
# rows) the slice's own drop came to 0.76% of its 0.8%.
set stack_rows [expr {int(round($die_height / 17.0))}]
set stack_pitch [expr {$die_height / $stack_rows}]
set rows {}
for {set row 0} {$row < $stack_rows} {incr row} {
    lappend rows [format %.3f [expr {($row + 0.5) * $stack_pitch}]]
}
set positions [open $build/power_stacks.tcl w]
puts $positions "set stack_rows {$rows}"
close $positions

save_stage 3_pdn
