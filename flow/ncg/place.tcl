source flow/ncg/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
open_top_stage 3_pdn
read_constraints $constraints
source tools/repair.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# The top's long wires run on M4 to M7 over the slices and channels, so estimates take those layers' values.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# Layout leaves the test inputs free, so that shift paths are placed and repaired for hold as well. Shift runs
# at 10 ns, so the scan enable and the chains get ten clk periods for setup here rather than one.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan flops
set synchronizers {*stage1_q* *stage2_q*}
scan_swap scan_en $synchronizers
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_multicycle_path -setup 10 -to [get_pins -hierarchical */SI]
set_multicycle_path -hold 9 -to [get_pins -hierarchical */SI]

# feed-through stages
# The three flops of bit i sit on the rows under its M6 track: the first at the west edge, clear of the page
# steering, the second in the middle of the centre channel, the third at the west side of the east band.
set design [ord::get_db_block]
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} { return $inst }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { return [next_flop [$output getNet]] }
        }
    }
    error "feed-through: [$net getName] reaches no flop"
}
proc flop_output {flop} {
    [$flop findITerm QN] getNet
}

# The wire between two stages crosses two slices and a channel, about 40 ps on M6, so it gets no repeaters. Its
# driver, the inverter behind the flop's QN, stands beside the flop and is sized by repair.
set stage_wires {}
set stage_drivers {}
proc stage_cells {flop} {
    global stage_wires stage_drivers
    set cells {}
    set net [flop_output $flop]
    while {$net ne ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} continue
            lappend cells [$iterm getInst]
            lappend stage_drivers [$iterm getInst]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { set next [$output getNet] }
            }
        }
        set net $next
        if {$net ne ""} { lappend stage_wires [$net getName] }
    }
    return $cells
}
foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findSite asap7sc7p5t]] ne "NULL"} { set site $found }
}
set rows_at [dict create]
foreach row [$design getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
proc place_on_row {inst x y} {
    global rows_at site
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set bottom [expr {[$site getHeight] * ($y / [$site getHeight])}]
    foreach row [dict get $rows_at $bottom] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + [$site getWidth] * (($x - [$box xMin]) / [$site getWidth])}] $bottom
        $inst setPlacementStatus FIRM
        return
    }
    error "feed-through: no row under [$inst getName] at [microns $x] [microns $y]"
}

set slice_boxes [lmap inst [slices] { $inst getBBox }]
# The west stage stands just inside the endcap of its row.
set west_x 1.0
set centre_x [microns [expr {([[lindex $slice_boxes 1] xMax] + [[lindex $slice_boxes 2] xMin]) / 2}]]
set east_x [expr {[microns [[lindex $slice_boxes 3] xMax]] + $halo + 2.0}]
set placed 0
foreach port [get_ports {ft_in_data* ft_in_ctrl*}] {
    set bterm [$design findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set first [next_flop [$bterm getNet]]
    set second [next_flop [flop_output $first]]
    set third [next_flop [flop_output $second]]
    foreach flop [list $first $second $third] x [list $west_x [expr {$centre_x - 1.0}] $east_x] {
        place_on_row $flop $x $y
        if {$flop eq $third} break
        set x [expr {$x + [microns [[$flop getMaster] getWidth]]}]
        foreach cell [stage_cells $flop] {
            place_on_row $cell $x $y
            set x [expr {$x + [microns [[$cell getMaster] getWidth]]}]
        }
    }
    incr placed
}
foreach name $stage_wires {
    [$design findNet $name] setDoNotTouch 1
}
puts "feed-through: $placed bits placed on their tracks, [llength $stage_wires] nets held"

# global placement
set density 0.35
global_placement -timing_driven -density $density

# scan chains
# The slices own scan ports 0 to 8 S - 1. The top's clk chains come next and its reg_clk chain last.
set chains [llength [get_ports scan_in*]]
set slice_ports 0
foreach mterm [[[ord::get_db] findMaster ncg_slice] getMTerms] {
    if {[string match scan_in* [$mterm getName]]} { incr slice_ports 8 }
}
set core_ports {}
for {set chain $slice_ports} {$chain < $chains - 1} {incr chain} {
    lappend core_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
set register_chain [expr {$chains - 1}]
scan_stitch [dict create clk $core_ports reg_clk [list [list scan_in\[$register_chain\] scan_out\[$register_chain\]]]] \
    $synchronizers 300

# The stage drivers stayed in place through global placement and are now left to repair for sizing.
foreach cell $stage_drivers {
    $cell setPlacementStatus PLACED
}

# Each of the top's scan ports moves to the south edge below the cell at its end of the chain, on a free track.
set m5_pitch 0.048
set m5_offset 0.012
set taken {}
foreach bterm [$design getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == 0} { lappend taken [microns [expr {([$box xMin] + [$box xMax]) / 2}]] }
    }
}
# The pin placer moves a pin off an M5 strap, possibly onto another pin, so the straps count as taken.
foreach net {VDD VSS} {
    foreach swire [[$design findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > 0} continue
            for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + $m5_pitch}]} {
                lappend taken $x
            }
        }
    }
}
proc chain_end_x {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    error "scan: $port reaches no cell"
}
proc free_track {x} {
    global taken m5_pitch m5_offset
    set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set position [expr {$m5_offset + $candidate * $m5_pitch}]
            set clear 1
            foreach other $taken {
                if {abs($other - $position) < 2.5 * $m5_pitch} { set clear 0; break }
            }
            if {$clear} {
                lappend taken $position
                return $position
            }
        }
    }
    error "scan: no free track near $x"
}
for {set chain $slice_ports} {$chain < $chains} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        place_pin -pin_name $port -layer M5 -location [list [free_track [chain_end_x $port]] 0] -force_to_die_boundary
    }
}

# ports and repair
# Sign-off asks for a buffer at each port that switches. Repair keeps the limits of slew, load and fanout, and
# mends the paths that miss setup at SS.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
repair_timing -setup

# spare cells
# They go in once the rest is legal, since legalization moves some cells off the slices or memories by tens of um.
detailed_placement
# Every cell of the top, the feed-through stages included, should lie within 40 um of a cluster. The centres
# are found for 37 um, which leaves room for legalization.
set spare_reach 40.0
add_spares [spare_centres [expr {$spare_reach - 3.0}] 5.0] clk scan_en

detailed_placement
hold_spares
check_placement
lassign [spare_spacing] worst where clusters spares
puts [format "spares: %d cells in %d clusters, every logic cell within %.1f um of one (farthest at %s)" $spares $clusters $worst $where]
if {$worst > $spare_reach} { error "spares: a logic cell lies $worst um from the nearest cluster" }

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/4_place.v

# congestion and timing on global routes
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 4_place_routes
