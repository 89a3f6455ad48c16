source flow/ncg/setup.tcl
source flow/ncg/backend.tcl

# release 1.1's routed top, as make builds it
read_physical {}
read_lef $views/ncg_slice.lef
define_corners {*}$corners
foreach corner $corners {
    read_timing $corner {} -corner $corner
    read_liberty -corner $corner $views/ncg_slice_$corner.lib
}
read_db $::env(START)
set design [ord::get_db_block]

# instance names as the database holds them, with their brackets escaped
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc net_at {inst pin} {
    global design
    set found [$design findInst [escaped $inst]]
    if {$found eq "NULL"} { error "eco: no instance $inst" }
    set net [[$found findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$net getName] has no driving cell"
}

proc driver_cell {net pattern} {
    set iterm [driver $net]
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match $pattern $master]} { error "eco: [$net getName] is driven by $master, not $pattern" }
    $iterm getInst
}

# Value of a net of the address decode for one address, through buffers, inverters and OR, NOR, AND and NAND
# gates back to the reg_addr ports. Anything else is no address decode.
proc decode_value {net address} {
    foreach bterm [$net getBTerms] {
        if {![regexp {^reg_addr\[([0-7])\]$} [$bterm getName] -> bit]} { error "not a decode" }
        return [expr {($address >> $bit) & 1}]
    }
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [decode_value [$iterm getNet] $address] }
    }
    switch -regexp -matchvar kind -- $master {
        {^(BUF|HB)} { return [lindex $inputs 0] }
        {^INV} { return [expr {![lindex $inputs 0]}] }
        {^OR[2-5]x} { return [expr {[tcl::mathop::+ {*}$inputs] > 0}] }
        {^NOR[2-5]x} { return [expr {[tcl::mathop::+ {*}$inputs] == 0}] }
        {^AND[2-5]x} { return [expr {[tcl::mathop::+ {*}$inputs] == [llength $inputs]}] }
        {^NAND[2-5]x} { return [expr {[tcl::mathop::+ {*}$inputs] < [llength $inputs]}] }
    }
    error "not a decode"
}

# the net of the read-data register's cone that is 1 for exactly the given addresses
proc decode_net {wanted} {
    global design
    set seen {}
    set nets {}
    foreach bit {0 1 25} {
        lappend nets [net_at "register_port.reg_rdata\[$bit\]\$_DFFE_PP_" D]
    }
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]]} continue
            dict set seen [$net getName] 1
            set ones {}
            if {![catch {
                for {set address 0} {$address < 256} {incr address} {
                    if {[decode_value $net $address]} { lappend ones $address }
                }
            }] && $ones eq $wanted} {
                return $net
            }
            foreach iterm [[[driver $net] getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set nets $next
    }
    error "eco: no net of the read-data cone decodes the addresses $wanted"
}

# existing nets of the patch
# The read strobe comes from the hold mux of bit 0: its AND-OR's A2 is the strobe inverted.
set data(0) [net_at {register_port.reg_rdata[0]$_DFFE_PP_} D]
set data(1) [net_at {register_port.reg_rdata[1]$_DFFE_PP_} D]
set data(25) [net_at {register_port.reg_rdata[25]$_DFFE_PP_} D]
set hold_mux [driver_cell $data(0) AO21*]
set strobe_inverter [driver_cell [[$hold_mux findITerm A2] getNet] INV*]
set strobe [[$strobe_inverter findITerm A] getNet]
driver_cell $strobe AND*
set id_select [decode_net {0}]
set other_addresses {}
for {set address 0} {$address < 256} {incr address} {
    if {$address != 1} { lappend other_addresses $address }
}
set status_other [decode_net $other_addresses]
foreach bit {0 1 2} {
    set count_n($bit) [net_at "dispatcher.count\[$bit\]\$_DFF_P_" QN]
}
puts "eco: strobe [$strobe getName], ID select [$id_select getName], not STATUS [$status_other getName]"

# spare cells, the nearest free one of a kind to the middle of the cells that it joins
set free {}
foreach inst [$design getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} { dict lappend free $kind $inst }
}
proc middle_of {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] cell_x cell_y
            incr x $cell_x
            incr y $cell_y
            incr count
        }
    }
    if {!$count} { error "eco: no cell on [lmap net $nets { $net getName }]" }
    list [expr {$x / $count}] [expr {$y / $count}]
}
proc take_spare {kind nets} {
    global free
    lassign [middle_of $nets] x y
    set best ""
    set nearest Inf
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "eco: no spare $kind is left" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# A spare's pins leave the tie and take the patch's nets: inputs by name, and the output on a new net.
set changed {}
set used {}
proc wire_spare {kind inputs output} {
    global design changed used
    set nets [dict values $inputs]
    set inst [take_spare $kind $nets]
    $inst setDoNotTouch 0
    lappend used [$inst getName]
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $iterm disconnect
            lappend changed $tie
        }
        $iterm connect $net
        lappend changed $net
    }
    if {$output eq ""} { return $inst }
    set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Y"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $design $output]
        [$inst findITerm $pin] connect $net
    }
    lappend changed $net
    return $net
}

# a register's D moves from its old net to the patch's
proc move_d {register net} {
    global design changed
    set iterm [[$design findInst [escaped $register]] findITerm D]
    lappend changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend changed $net
}

# the patch
# queue full: count is 4, with count[2] set and count[1:0] clear, from the count's inverted outputs
set low_clear [wire_spare nand2 [list A $count_n(0) B $count_n(1)] eco_count_low_set]
set full [wire_spare nor2 [list A $count_n(2) B $low_clear] eco_queue_full]

# STATUS bit 25, sampled like bit 24 by a spare flop, whose inverted output is the chain's as before
set flop [take_spare flop [list $full $status_other]]
lappend used [$flop getName]
set flop_d [$flop findITerm D]
set tie [$flop_d getNet]
$tie setDoNotTouch 0
$flop_d disconnect
$flop_d connect $full
lappend changed $tie $full
set full_n [[$flop findITerm QN] getNet]
lappend changed $full_n

# bit 0: ID bit 0 becomes 0, so a read of ID loads 0
set data_n(0) [wire_spare inv [list A $data(0)] eco_read_data_0_n]
set new(0) [wire_spare aoi21 [list A1 $strobe A2 $id_select B $data_n(0)] eco_read_data_0]

# bit 1: ID bit 1 becomes 1
set new(1) [wire_spare ao32 [list A1 $strobe A2 $id_select A3 $id_select B1 $data(1) B2 $data(1)] eco_read_data_1]

# bit 25: STATUS reads the sampled queue full
set status_full [wire_spare nor2 [list A $status_other B $full_n] eco_status_full]
set new(25) [wire_spare ao32 [list A1 $strobe A2 $status_full A3 $status_full B1 $data(25) B2 $data(25)] eco_read_data_25]

foreach bit {0 1 25} {
    move_d "register_port.reg_rdata\[$bit\]\$_DFFE_PP_" $new($bit)
}

# Only the changed nets lose their wires and are routed again. Cells, fill, the clock tree and the power grid
# stay as they are.
set changed [lsort -unique $changed]
puts "eco: [llength $used] spare cells used ([join [lsort $used] {, }]), [llength $changed] nets to route again"
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/6_eco_drc.rpt -verbose 1

file mkdir $build
write_db $build/6_final.odb
write_def $build/6_final.def
set fillers [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/6_final.v
set file [open $build/eco_rev2.rpt w]
puts $file "spare cells used: [llength $used]"
foreach name [lsort $used] { puts $file "  $name [[[$design findInst $name] getMaster] getName]" }
puts $file "nets routed again: [llength $changed]"
foreach net $changed { puts $file "  [$net getName]" }
close $file

# timing on the extracted wires
extract_wires $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
read_layout_constraints
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_stage 6_final
set report $build/6_final.rpt
report_worst_slack -min >> $report
foreach bit {0 1 25} {
    report_checks -path_delay min_max -to [get_pins [string map [list BIT $bit] {register_port.reg_rdata\[BIT\]$_DFFE_PP_/D}]] >> $report
}
report_checks -path_delay min_max -to [get_pins [$flop getName]/D] >> $report
