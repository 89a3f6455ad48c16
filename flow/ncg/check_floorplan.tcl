source flow/lib/platform.tcl
read_physical {}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
set die [$design getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "PASS $name"
        return
    }
    incr failures
    puts "FAIL $name: [llength $problems] problems, such as"
    foreach problem [lrange $problems 0 9] { puts "    $problem" }
}

# outline
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set problems {}
if {$aspect > 1.2} { lappend problems [format "die %.3f x %.3f um, aspect %.3f over 1.2" $die_width $die_height $aspect] }
verdict aspect $problems
puts [format "    die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]

# slices
set slices {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getName] eq "ncg_slice"} {
        regexp {(\d+)} [$inst getName] -> index
        dict set slices $index $inst
    }
}
set problems {}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    lappend problems "slices found: [lsort -integer [dict keys $slices]]"
    verdict slices $problems
    puts "FAIL: $failures checks failed"
    exit 1
}
dict for {index inst} $slices {
    set box [$inst getBBox]
    set ratio [expr {double([$box getDY]) / [$box getDX]}]
    if {abs($ratio - 2.0) > 0.04} { lappend problems "slice $index is [um [$box getDX]] x [um [$box getDY]] um, not 2:1" }
    if {[$inst getOrient] ne "R0"} { lappend problems "slice $index is placed [$inst getOrient], not R0" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend problems "slice $index is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "slice $index leaves the die"
    }
}
for {set column 0} {$column < 4} {incr column} {
    set south [[dict get $slices $column] getBBox]
    set north [[dict get $slices [expr {$column + 4}]] getBBox]
    if {[$south xMin] != [$north xMin]} { lappend problems "slices $column and [expr {$column + 4}] do not share a column" }
    if {[$north yMin] <= [$south yMax]} { lappend problems "slice [expr {$column + 4}] is not north of slice $column" }
    if {$column > 0} {
        foreach index [list $column [expr {$column + 4}]] {
            set west [[dict get $slices [expr {$index - 1}]] getBBox]
            set east [[dict get $slices $index] getBBox]
            if {[$east yMin] != [$west yMin]} { lappend problems "slice $index is not in the row of slice [expr {$index - 1}]" }
        }
    }
}
verdict slices $problems

# channels
set problems {}
set widths {}
foreach row {0 4} {
    for {set column 1} {$column < 4} {incr column} {
        set west [[dict get $slices [expr {$row + $column - 1}]] getBBox]
        set east [[dict get $slices [expr {$row + $column}]] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        lappend widths $gap
        if {$gap <= 0 || $gap > 12.0} { lappend problems [format "channel between slices %d and %d is %.3f um" [expr {$row + $column - 1}] [expr {$row + $column}] $gap] }
    }
}
for {set column 0} {$column < 4} {incr column} {
    set gap [um [expr {[[[dict get $slices [expr {$column + 4}]] getBBox] yMin] - [[[dict get $slices $column] getBBox] yMax]}]]
    lappend widths $gap
    if {$gap <= 0 || $gap > 12.0} { lappend problems [format "channel between slices %d and %d is %.3f um" $column [expr {$column + 4}] $gap] }
}
verdict channels $problems
puts "    channel widths [lsort -unique -real $widths] um"

# pin sides
proc expected_side {port} {
    foreach {pattern side} {ft_in_* west page_* west ft_out_* east out_* north clk south rst_n south reg_* south
                            req_* south scan_* south} {
        if {[string match $pattern $port]} { return $side }
    }
    return ""
}
proc pin_side {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set problems {}
set counts [dict create]
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set expected [expected_side $port]
    set pins [$bterm getBPins]
    if {$expected eq ""} { lappend problems "$port has no edge assigned"; continue }
    if {[llength $pins] == 0} { lappend problems "$port has no pin"; continue }
    foreach pin $pins {
        set side [pin_side [$pin getBBox]]
        dict incr counts $side
        if {$side ne $expected} { lappend problems "$port is on the $side edge, not the $expected edge" }
    }
}
verdict pin_sides $problems
puts "    pins by edge: $counts"

# feed-through tracks
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return "" }
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}
set problems {}
set bits 0
foreach bus {data ctrl} {
    for {set bit 0} {[set in [pin_of ft_in_$bus\[$bit\]]] ne ""} {incr bit} {
        incr bits
        set out [pin_of ft_out_$bus\[$bit\]]
        if {$out eq ""} { lappend problems "ft_out_$bus\[$bit\] has no pin"; continue }
        foreach shape [list $in $out] {
            if {[[$shape getTechLayer] getName] ne "M6"} { lappend problems "ft_*_$bus\[$bit\] is on [[$shape getTechLayer] getName]" }
        }
        set in_y [expr {([$in yMin] + [$in yMax]) / 2}]
        set out_y [expr {([$out yMin] + [$out yMax]) / 2}]
        if {$in_y != $out_y} {
            lappend problems [format "ft_in_%s\[%d\] at y %.3f, ft_out at %.3f" $bus $bit [um $in_y] [um $out_y]]
        }
    }
}
if {$bits != 528} { lappend problems "$bits feed-through bits found, not 528" }
verdict feed_through_tracks $problems

# taps in channel rows
# A row lies in a channel when slices stand on both sides of it, or above and below it.
proc in_channel {box} {
    global slices
    set sides [dict create]
    dict for {index inst} $slices {
        set slice [$inst getBBox]
        if {[$box yMin] < [$slice yMax] && [$box yMax] > [$slice yMin]} {
            if {[$slice xMax] <= [$box xMin]} { dict set sides west 1 }
            if {[$slice xMin] >= [$box xMax]} { dict set sides east 1 }
        }
        if {[$box xMin] < [$slice xMax] && [$box xMax] > [$slice xMin]} {
            if {[$slice yMax] <= [$box yMin]} { dict set sides south 1 }
            if {[$slice yMin] >= [$box yMax]} { dict set sides north 1 }
        }
    }
    expr {([dict exists $sides west] && [dict exists $sides east]) || ([dict exists $sides south] && [dict exists $sides north])}
}
set tapped [dict create]
set rows_at [dict create]
foreach row [$design getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set cell [$inst getBBox]
    if {![dict exists $rows_at [$cell yMin]]} continue
    foreach row [dict get $rows_at [$cell yMin]] {
        set box [$row getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} { dict set tapped $row 1 }
    }
}
set problems {}
set channel_rows 0
foreach row [$design getRows] {
    set box [$row getBBox]
    if {![in_channel $box]} continue
    incr channel_rows
    if {![dict exists $tapped $row]} {
        lappend problems [format "row %s at (%.3f, %.3f) has no tap" [$row getName] [um [$box xMin]] [um [$box yMin]]]
    }
}
if {$channel_rows == 0} { lappend problems "no channel rows found" }
verdict channel_taps $problems
puts "    $channel_rows channel rows"

# routing layers
# Signals stay on M1 to M7; M8 and M9 carry the supplies alone.
set problems {}
foreach bterm [$design getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend problems "pin [$bterm getName] on [[$shape getTechLayer] getName]" }
        }
    }
}
set supply_layers {}
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} { lappend supply_layers [[$wire getTechLayer] getName] }
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        lappend problems "signal net [$net getName] has special wires"
    }
}

# Signal routes are read from the DEF text, where each segment names its layer.
set source [open $::env(DEF)]
set in_nets 0
set net ""
while {[gets $source line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} { set in_nets 0; continue }
    if {!$in_nets} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $line] {
        if {[string range $layer 1 end] > 7} { lappend problems "signal net $net on $layer" }
    }
}
close $source
foreach layer {M8 M9} {
    if {$layer ni $supply_layers} { lappend problems "no supply straps on $layer" }
}
verdict routing_layers $problems

# cells off the slices
set problems {}
foreach inst [$design getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict for {index slice} $slices {
        set box [$slice getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            lappend problems "[$inst getName] overlaps slice $index"
        }
    }
}
verdict cells_off_slices $problems

# spare cells
source flow/lib/spares.tcl
lassign [spare_problems 40.0 clk scan_en] problems summary
puts "    $summary"
verdict spares $problems

if {$failures > 0} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS: every check passed"
