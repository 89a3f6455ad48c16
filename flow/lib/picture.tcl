source flow/lib/platform.tcl
read_physical $::env(MACROS)
read_def $::env(DEF)

# the grid would hide the cells, so the picture leaves its wires out
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(IMAGE)
