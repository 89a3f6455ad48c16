source flow/lib/platform.tcl
read_physical $::env(MACROS)
read_def $::env(DEF)

# the grid would hide the cells, so the picture leaves its wires out
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
save_image -resolution 0.1 $::env(IMAGE)
