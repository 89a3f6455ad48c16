set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc read_physical {macros} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

proc read_timing {corner macros args} {
    global nldm
    read_liberty {*}$args $nldm/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach flavour {LVT RVT SLVT} {
        read_liberty {*}$args $nldm/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$args $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $macros {
        read_liberty {*}$args $nldm/$macro.lib
    }
}

# the memories have a typical view only, which every corner reads
proc read_corners {corners macros} {
    define_corners {*}$corners
    foreach corner $corners {
        read_timing $corner $macros -corner $corner
    }
}

# Extraction with the kit's rules and the cut resistances of the platform's wire values, as sign-off extracts.
# The technology LEF gives the cuts none, and the values otherwise come only with the constraints, so they are
# set here whatever the session read before. The database keeps its own values.
proc extract_wires {spef} {
    global platform
    set tech [ord::get_db_tech]
    set kept {}
    set file [open $platform/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            set layer [$tech findLayer $cut]
            lappend kept $layer [$layer getResistance]
            $layer setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $file
    if {![llength $kept]} { error "extract_wires: $platform/setRC.tcl gives no cut resistance" }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach {layer ohms} $kept { $layer setResistance $ohms }
}
