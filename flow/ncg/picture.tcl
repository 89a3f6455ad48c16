source flow/lib/platform.tcl
read_physical {}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# The grid would hide the cells, so its wires are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution $::env(IMAGE)
