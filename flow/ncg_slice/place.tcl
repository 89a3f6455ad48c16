source flow/ncg_slice/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
open_stage 3_pdn
read_constraints $constraints
set_routing_layers -signal M2-M5 -clock M2-M5

# layout leaves the test inputs free, so that shift paths are placed and repaired for hold as well
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan flops
set synchronizers {*stage1_q* *stage2_q*}
scan_swap scan_en $synchronizers

set density 0.60
global_placement -timing_driven -density $density

# scan chains
set ports {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
scan_stitch [dict create clk $ports] $synchronizers 300

# ports and electrical repair
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design

# spare cells
# They go in once the rest is legal, since legalization moves some cells off the slices or memories by tens of um.
detailed_placement
# Inside the slice a change is wired on M2 to M5 under the straps, through logic at high density, so each
# cluster serves the cells within 20 um. The centres are found for 17 um, which leaves room for legalization.
set spare_reach 20.0
add_spares [spare_centres [expr {$spare_reach - 3.0}] 5.0] clk scan_en

detailed_placement
hold_spares
check_placement
lassign [spare_spacing] worst where clusters spares
puts [format "spares: %d cells in %d clusters, every logic cell within %.1f um of one (farthest at %s)" $spares $clusters $worst $where]
if {$worst > $spare_reach} { error "spares: a logic cell lies $worst um from the nearest cluster" }

check_supplies
check_constraints 4_place

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/4_place.v

# functional timing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_stage 4_place_func

# congestion estimate
global_route -allow_congestion -verbose
