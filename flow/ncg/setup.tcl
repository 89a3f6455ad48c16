set block ncg
source flow/lib/grade.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/ncg$grade_suffix"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set constraints constraints/ncg${grade_suffix}_func.sdc

source flow/lib/platform.tcl
source flow/lib/stage.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The slices come in as their abstract and slow timing model.
proc read_slice_views {} {
    global views
    read_physical {}
    read_lef $views/ncg_slice.lef
    read_timing SS {}
    read_liberty $views/ncg_slice_SS.lib
}

proc open_top_stage {stage} {
    global build
    read_slice_views
    read_db $build/$stage.odb
}

proc microns {dbu_value} {
    expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc slices {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ncg_slice"} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Rows and the core grid keep four rows clear of each slice.
set halo 1.08

# Flops and clock gates keep their unit in their name.
proc is_register {inst} {
    regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}

# M8 strap pairs, VDD below and VSS above each power row
set m8_width 2.0
set m8_spacing 1.0

# Heights of the M8 strap pairs: one on each stack row of the slices, as the slice build wrote them, and one in
# the middle of each band and of the row channel.
set slice_stacks [expr {[info exists ::env(SLICE_STACKS)] ? $::env(SLICE_STACKS) : "build/ncg_slice$grade_suffix/power_stacks.tcl"}]
proc power_rows {} {
    global slice_stacks
    source $slice_stacks
    set design [ord::get_db_block]
    set die_height [microns [[$design getDieArea] dy]]
    set bottoms {}
    set height 0.0
    foreach inst [slices] {
        lappend bottoms [microns [[$inst getBBox] yMin]]
        set height [microns [[$inst getBBox] dy]]
    }
    set bottoms [lsort -real -unique $bottoms]
    set edges [list 0.0]
    foreach bottom $bottoms {
        lappend edges $bottom [expr {$bottom + $height}]
    }
    lappend edges $die_height
    set rows {}
    foreach {low high} $edges {
        lappend rows [expr {($low + $high) / 2}]
    }
    foreach bottom $bottoms {
        foreach stack $stack_rows { lappend rows [expr {$bottom + $stack}] }
    }
    lsort -real $rows
}

# registers by band, first match wins
# The reset tree's band registers sit with the units and ports that they reset, and each slice's near its
# slice.
set register_bands {
    reset.steering_rst_n* west
    reset.page_port_rst_n* west
    reset.assembler_rst_n* north
    reset.output_port_rst_n* north
    reset.slice_rst_n* {}
    reset.* south
    steering.* west
    feed_west.* west
    feed_centre.* centre
    feed_east.* east
    assembler.* north
    dispatcher.* south
    register_port.* south
}
proc register_band {name} {
    global register_bands
    foreach {pattern band} $register_bands {
        if {[string match $pattern $name]} { return $band }
    }
    return ""
}
