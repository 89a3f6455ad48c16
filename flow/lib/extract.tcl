# Extraction of a routed level from its DEF, with the settings of sign-off's extraction: the kit's rules, one
# process corner, and the cut resistances of the platform's wire values. The router's own extraction differs
# from it by up to 6 ps of hold on register ends of the top, so the ECO stages and the timing views read this one.
source flow/lib/platform.tcl
read_physical $::env(MACROS)
foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $file
if {!$cuts} { error "extract: $platform/setRC.tcl gives no cut resistance" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
