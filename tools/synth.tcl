lassign $argv top constraints output_dir file_list

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# libraries
# the LVT sequential library comes first: it sets the time unit and is the only flavour that holds flops
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}

# hardened blocks, as pairs of Liberty and LEF views
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}]
foreach {liberty lef} $blocks {
    read_liberty $liberty
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach {liberty lef} $blocks {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# registers
# registers keep their RTL names and polarity, so that sign-off and equivalence pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $output_dir/stages

write_netlist $output_dir/synth.v
write_register_record $output_dir/registers.tsv
report_results > $output_dir/results.txt
report_cell_usage > $output_dir/cells.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20 > $output_dir/paths.txt
report_self_check > $output_dir/self_check.txt
