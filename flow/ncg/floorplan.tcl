source flow/ncg/setup.tcl
read_slice_views
read_verilog $build/synth/synth.v
link_design $block
read_constraints $constraints

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Logic carries no unit name after synthesis, so each gate goes with the first register, slice pin or port
# that it drives.
proc endpoint_band {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {[string match load_* $pin]} { return west }
    if {$pin eq "beat_pull"} { return north }
    return south
}
proc port_band {bterm} {
    set port [$bterm getName]
    if {[string match out_* $port]} { return north }
    if {[string match page_* $port]} { return west }
    if {[string match ft_out_* $port]} { return east }
    return south
}
proc band_of {inst} {
    global band_memo
    set name [$inst getName]
    if {[info exists band_memo($name)]} { return $band_memo($name) }
    set band_memo($name) ""
    if {[is_register $inst]} {
        set band_memo($name) [register_band $name]
        return $band_memo($name)
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set band_memo($name) [port_band $bterm]
            return $band_memo($name)
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set reader [$sink getInst]
            if {[[$reader getMaster] isBlock]} {
                set band_memo($name) [endpoint_band $sink]
                return $band_memo($name)
            }
            set band [band_of $reader]
            if {$band ne ""} {
                set band_memo($name) $band
                return $band
            }
        }
    }
    return ""
}

# Flops are counted at the size of their scan twin, which replaces them after the floorplan.
set scan_flop_area [expr {[microns [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]
foreach band {west centre east north south} { set band_area($band) 0.0 }
set unplaced_area 0.0
foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * $row_height}]
    if {[string match DFF* [$master getName]]} { set area [expr {max($area, $scan_flop_area)}] }
    set band [band_of $inst]
    if {$band eq ""} {
        set unplaced_area [expr {$unplaced_area + $area}]
    } else {
        set band_area($band) [expr {$band_area($band) + $area}]
    }
}

# slice array
set slice_master [[ord::get_db] findMaster ncg_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# Slice origins stay on the site and M5 track grid across and on the row and M4 track grid upwards, so that the
# slice pins meet top tracks. The channels are the widest that keep this.
set x_step 0.432
set y_step 2.16
proc snap_down {value step} { expr {$step * floor($value / $step + 1e-6)} }
set channel_limit 12.0
set column_channel [expr {[snap_down [expr {$slice_width + $channel_limit}] $x_step] - $slice_width}]
set row_channel [expr {[snap_down [expr {$slice_height + $channel_limit}] $y_step] - $slice_height}]

# Bands start at 20 um and widen when their cells would fill more than a third of them, which leaves room for
# repeaters, the clock tree and repair.
set band_nominal 20.0
set band_fill 0.35
set die_width_first [expr {2 * $band_nominal + 4 * $slice_width + 3 * $column_channel}]
set die_height_first [expr {2 * $band_nominal + 2 * $slice_height + $row_channel}]
proc band_depth {area length} {
    global band_nominal band_fill
    expr {max($band_nominal, $area / $band_fill / $length)}
}
set west_band [snap_down [band_depth $band_area(west) $die_height_first] $x_step]
set east_band [snap_down [band_depth $band_area(east) $die_height_first] $x_step]
set south_band [snap_down [band_depth $band_area(south) $die_width_first] $y_step]
set north_band [snap_down [band_depth $band_area(north) $die_width_first] $y_step]
set centre_fill [expr {$band_area(centre) / ($column_channel * 2 * $slice_height)}]
if {$centre_fill > $band_fill} { error "floorplan: the centre stage fills [format %.0f%% [expr {100 * $centre_fill}]] of its channel" }

set die_width [expr {$west_band + 4 * $slice_width + 3 * $column_channel + $east_band}]
set die_height [expr {$south_band + 2 * $slice_height + $row_channel + $north_band}]
set sites [expr {int(round($die_width / $site_width))}]
set rows [expr {int(round($die_height / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
source $platform/openRoad/make_tracks.tcl

puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.3f [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]"
puts "floorplan: channels [format %.3f $column_channel] um between columns, [format %.3f $row_channel] um between rows"
foreach {band depth length} [list west $west_band $die_height east $east_band $die_height \
                                 south $south_band $die_width north $north_band $die_width] {
    puts [format "floorplan: %-6s band %7.3f um, cells %7.1f um2, fill %4.1f%%" $band $depth $band_area($band) \
        [expr {100.0 * $band_area($band) / ($depth * $length)}]]
}
puts [format "floorplan: centre channel cells %.1f um2, fill %.1f%%; %.1f um2 of logic drives no unit" \
    $band_area(centre) [expr {100 * $centre_fill}] $unplaced_area]

# slices
# Slices 0 to 3 form the south row and 4 to 7 the north row, west to east, all in R0.
set slice_x {}
foreach inst [slices] {
    regexp {(\d+)} [$inst getName] -> index
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    set x [expr {$west_band + $column * ($slice_width + $column_channel)}]
    set y [expr {$south_band + $row * ($slice_height + $row_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    lappend slice_x $x
}
set slice_x [lsort -real -unique $slice_x]

# taps
# A row ends a little short of each slice, and the tap cells at both ends of a row put every channel cell well
# within the tap distance.
set tap TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# Rows in the 12 um channels are shorter than the tap rule assumes, so each one is checked for a tap and given
# one in its middle where it has none.
set rows_at [dict create]
foreach row [$design getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set tapped [dict create]
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] ne $tap} continue
    set cell [$inst getBBox]
    if {![dict exists $rows_at [$cell yMin]]} continue
    foreach row [dict get $rows_at [$cell yMin]] {
        set box [$row getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} { dict set tapped $row 1 }
    }
}
set tap_master [[ord::get_db] findMaster $tap]
set added 0
foreach row [$design getRows] {
    if {[dict exists $tapped $row]} continue
    set box [$row getBBox]
    set step [$site getWidth]
    set cell [odb::dbInst_create $design $tap_master channel_tap_$added]
    $cell setOrient [$row getOrient]
    $cell setLocation [expr {[$box xMin] + $step * ([$box dx] / $step / 2)}] [$box yMin]
    $cell setPlacementStatus FIXED
    incr added
}
puts "floorplan: [llength [$design getRows]] rows, $added of them given a tap by script"

# pins
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# Feed-through bit i enters and leaves at the same height on M6, on a track clear of the power rows, where the
# M8 pairs drop their via stacks.
set power_rows [power_rows]
set m6_pitch 0.064
set m6_offset 0.016
set keep_out [expr {$m8_width + $m8_spacing / 2 + 0.5}]
set free_tracks {}
set track_count [expr {int(($die_height - $m6_offset) / $m6_pitch)}]
for {set track 0} {$track <= $track_count} {incr track} {
    set y [expr {$m6_offset + $track * $m6_pitch}]
    if {$y < $keep_out || $y > $die_height - $keep_out} continue
    set clear 1
    foreach row $power_rows {
        if {abs($y - $row) < $keep_out} { set clear 0; break }
    }
    if {$clear} { lappend free_tracks $y }
}
set through_in [concat [lsort -dictionary [port_names ft_in_data*]] [lsort -dictionary [port_names ft_in_ctrl*]]]
set through_out [concat [lsort -dictionary [port_names ft_out_data*]] [lsort -dictionary [port_names ft_out_ctrl*]]]
set through_bits [llength $through_in]
if {[llength $free_tracks] < 4 * $through_bits} { error "floorplan: [llength $free_tracks] free M6 tracks for $through_bits feed-through bits" }
set stride [expr {double([llength $free_tracks]) / $through_bits}]
puts [format "floorplan: %d M6 tracks clear of the power rows, one feed-through bit every %.1f of them" [llength $free_tracks] $stride]
for {set bit 0} {$bit < $through_bits} {incr bit} {
    set y [lindex $free_tracks [expr {int(($bit + 0.5) * $stride)}]]
    place_pin -pin_name [lindex $through_in $bit] -layer M6 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [lindex $through_out $bit] -layer M6 -location [list $die_width $y] -force_to_die_boundary
}

# The page link enters the west band at mid height, between the two slice rows that it loads.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [port_names page_*] -region left:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [port_names out_*] -region top:[expr {2 * $halo}]-[expr {$die_width - 2 * $halo}]

# Scan ports of slice s and s + 4 lie below their column, since both slices take them at their south edge.
set chains [llength [get_ports scan_in*]]
set slice_chains 0
foreach mterm [$slice_master getMTerms] {
    if {[string match scan_in* [$mterm getName]]} { incr slice_chains }
}
for {set column 0} {$column < 4} {incr column} {
    set low [expr {[lindex $slice_x $column] + $halo}]
    set high [expr {[lindex $slice_x $column] + $slice_width - $halo}]
    set names {}
    foreach index [list $column [expr {$column + 4}]] {
        for {set chain 0} {$chain < $slice_chains} {incr chain} {
            set bit [expr {$index * $slice_chains + $chain}]
            lappend names scan_in\[$bit\] scan_out\[$bit\]
        }
    }
    set_io_pin_constraint -pin_names $names -region bottom:$low-$high
}

# The top's own chains get their pins once they are stitched, the rest of the south ports sit round the clock.
set south_ports [port_names {rst_n reg_* req_* scan_en scan_mode}]
for {set bit [expr {8 * $slice_chains}]} {$bit < $chains} {incr bit} {
    lappend south_ports scan_in\[$bit\] scan_out\[$bit\]
}
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$middle - 90}]-[expr {$middle + 90}]

# The clock enters at the middle of the south edge, under the centre channel that carries its trunk.
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + $m5_pitch * round(($die_width / 2 - $m5_offset) / $m5_pitch)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
