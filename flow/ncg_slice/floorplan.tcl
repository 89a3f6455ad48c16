source flow/ncg_slice/setup.tcl
read_physical $macros
read_timing SS $macros
read_verilog $build/synth/synth.v
link_design $block
read_constraints $constraints

set design [ord::get_db_block]

# memories by role
proc memories {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }
lassign [memories fakeram7_256x32] offset0 offset1 offset2
set level [lindex [memories fakeram_256x64] 0]
lassign [memories fakeram_256x128] bank0 bank1

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
    set area [expr {[width_of $inst] * [height_of $inst]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.53
set height_by_area [expr {sqrt(2.0 * ($cell_area + $macro_area) / $utilization)}]

# each side holds a value bank above a pair of narrow memories, with the load channel on the west side between them
# the load pins take one M4 track each, with a quarter to spare, and the channel keeps a halo above and below
set halo 2.0
set pair_gap 5.0
set m4_pitch 0.048
set load_pins [llength [get_ports load_*]]
set load_channel [expr {1.25 * $load_pins * $m4_pitch + 2 * $halo}]
set column_height [expr {max([height_of $offset0], [height_of $offset2]) + $load_channel + [height_of $bank0]}]

# rows come in steps of eight (2.16 um), so that the value banks stand on the M4 track grid, and the nearest step to the area is taken
set row_height 0.27
set site_width 0.054
# A grade that fixes the outline gives its rows and sites instead.
if {[llength $slice_outline]} {
    lassign $slice_outline rows sites
    if {$rows * $row_height < $column_height} { error "floorplan: $rows rows do not hold the memory columns" }
} else {
    set rows [expr {max(8 * int(round($height_by_area / $row_height / 8)), 8 * int(ceil($column_height / $row_height / 8)))}]
    set sites [expr {int(round($rows * $row_height / 2.0 / $site_width))}]
}
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
source $platform/openRoad/make_tracks.tcl

set die_width [um [[$design getDieArea] dx]]
set die_height [um [[$design getDieArea] dy]]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# memories
# fakeram pins lie on the left edge, so the west column is mirrored to turn its pins to the core
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
# the pairs stand side by side with a gap for the outer memory's pins
place_memory $offset0 0 0 MY
place_memory $offset1 [expr {[width_of $offset0] + $pair_gap}] 0 MY
place_memory $bank0 0 [expr {$die_height - [height_of $bank0]}] MY
place_memory $level [expr {$die_width - [width_of $level]}] 0 R0
place_memory $offset2 [expr {$die_width - [width_of $level] - $pair_gap - [width_of $offset2]}] 0 R0
place_memory $bank1 [expr {$die_width - [width_of $bank1]}] [expr {$die_height - [height_of $bank1]}] R0

# taps
# the memories stand flush with the core edge, so no short row is left beside them without a tap
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# pins
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set channel_low [expr {[height_of $offset0] + $halo}]
set channel_high [expr {$die_height - [height_of $bank0] - $halo}]
set_io_pin_constraint -pin_names [port_names load_*] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names beat_*] \
    -region top:[expr {[width_of $bank0] + $halo}]-[expr {$die_width - [width_of $bank1] - $halo}]
set south_low [expr {[width_of $offset0] + $pair_gap + [width_of $offset1] + $halo}]
set south_high [expr {$die_width - [width_of $level] - $pair_gap - [width_of $offset2] - $halo}]
set_io_pin_constraint -pin_names [port_names {rst_n cmd_* stat_* scan_en scan_mode}] -region bottom:$south_low-$south_high

proc on_m5_track {x} {
    expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}
}

# the grid's strap pairs run the whole height, so pins on the north and south edges keep clear of them: a pin
# over a strap can only be left by a via, and such vias on neighbouring tracks break the cut spacing
lassign [strap_pairs $die_width] first_strap strap_pitch pairs
set strap_columns {}
set excluded {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$first_strap + $pair * $strap_pitch}]
    set column [list [expr {$x - 0.6}] [expr {$x + 1.6}]]
    lappend strap_columns $column
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[join $column -]
    }
}
proc off_straps {x} {
    global strap_columns
    foreach column $strap_columns {
        lassign $column low high
        if {$x > $low && $x < $high} { return [expr {$x - $low < $high - $x ? $low : $high}] }
    }
    return $x
}

# the clock enters at the middle of the south edge, where the top's tree ends
place_pin -pin_name clk -layer M5 -location [list [on_m5_track [off_straps [expr {$die_width / 2}]]] 0] -force_to_die_boundary

# each scan chain fills one strip of the core, north and back, so its two pins sit at the foot of the strip
set chains [llength [get_ports scan_in*]]
set strip [expr {($south_high - $south_low) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set left [expr {$south_low + $chain * $strip}]
    place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [on_m5_track [off_straps [expr {$left + 0.3 * $strip}]]] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [on_m5_track [off_straps [expr {$left + 0.7 * $strip}]]] 0] -force_to_die_boundary
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}$excluded

save_stage 2_floorplan
