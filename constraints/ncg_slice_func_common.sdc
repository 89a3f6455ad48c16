# func mode of the slice, shared by both speed grades
# The grade's own file sets period, the clk period in ps, and sources this file; every figure that depends on the
# period is derived here.
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test inputs
# functional mode: scan flops load D and no clock gate is forced open
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low outside test
set_case_analysis 0 [get_ports scan_mode]

# variation
source constraints/ocv.sdc
# the SRAM macros have a typical view only and carry twice the cell margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_edge [at_mean_arrival clk]

# boundary budget
# Each end register of a slice port takes about 200 ps and the rest of the period is the path between them. The
# top's side of that path, its wire of up to 200 um and the band's register, keeps 200 ps whatever the period,
# and the slice's side gets what is left.
set register_end 200
set boundary_wire [expr {$period - 2 * $register_end}]
set top_wire 200
set slice_wire [expr {$boundary_wire - $top_wire}]
set outside [expr {$register_end + $boundary_wire - $slice_wire}]
set test_budget [expr {$period / 2.0}]

# clock and reset
set_input_delay {*}$clock_edge -max $outside [get_ports rst_n]
set_input_delay {*}$clock_edge -min 0 [get_ports rst_n]

# load link
set load_inputs [get_ports {load_valid load_region* load_addr* load_data* load_last}]
set_input_delay {*}$clock_edge -max $outside $load_inputs
set_input_delay {*}$clock_edge -min 0 $load_inputs
set_output_delay {*}$clock_edge -max $outside [get_ports load_credit]
set_output_delay {*}$clock_edge -min 0 [get_ports load_credit]

# command link
set command_inputs [get_ports {cmd_valid cmd_first_row* cmd_row_count* cmd_tag*}]
set_input_delay {*}$clock_edge -max $outside $command_inputs
set_input_delay {*}$clock_edge -min 0 $command_inputs
set_output_delay {*}$clock_edge -max $outside [get_ports cmd_credit]
set_output_delay {*}$clock_edge -min 0 [get_ports cmd_credit]

# beat link
set beat_outputs [get_ports {beat_avail beat_avail_end* beat_data* beat_info*}]
set_input_delay {*}$clock_edge -max $outside [get_ports beat_pull]
set_input_delay {*}$clock_edge -min 0 [get_ports beat_pull]
set_output_delay {*}$clock_edge -max $outside $beat_outputs
set_output_delay {*}$clock_edge -min 0 $beat_outputs

# status
set status_outputs [get_ports {stat_busy stat_page_valid stat_error}]
set_output_delay {*}$clock_edge -max $outside $status_outputs
set_output_delay {*}$clock_edge -min 0 $status_outputs

# scan
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$clock_edge -max $test_budget $test_inputs
set_input_delay {*}$clock_edge -min 0 $test_inputs
set_output_delay {*}$clock_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clock_edge -min 0 [get_ports scan_out*]
