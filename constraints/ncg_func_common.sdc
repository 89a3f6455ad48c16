# func mode of the top, shared by both speed grades
# The grade's own file sets core_period, the clk period in ps, and sources this file; every figure that depends
# on the period is derived here.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test inputs
# functional mode: scan flops load D and no clock gate is forced open
set_case_analysis 0 [get_ports scan_en]
# scan_mode low lets the reset synchronizers drive their outputs
set_case_analysis 0 [get_ports scan_mode]

# variation
source constraints/ocv.sdc

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]
set register_period 10000

# page load link
set page_inputs [get_ports {page_valid page_slice* page_region* page_addr* page_data* page_last}]
set_input_delay {*}$core_edge -max 450 $page_inputs
set_input_delay {*}$core_edge -min 0 $page_inputs
set_output_delay {*}$core_edge -max 450 [get_ports page_ready]
set_output_delay {*}$core_edge -min 0 [get_ports page_ready]

# request link
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$core_edge -max 400 $request_inputs
set_input_delay {*}$core_edge -min 0 $request_inputs
set_output_delay {*}$core_edge -max 400 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# output link
set output_ports [get_ports {out_valid out_data* out_lane* out_tag*}]
set_input_delay {*}$core_edge -max 500 [get_ports out_credit]
set_input_delay {*}$core_edge -min 0 [get_ports out_credit]
set_output_delay {*}$core_edge -max 500 $output_ports
set_output_delay {*}$core_edge -min 0 $output_ports

# feed-through
set through_inputs [get_ports {ft_in_data* ft_in_ctrl*}]
set through_outputs [get_ports {ft_out_data* ft_out_ctrl*}]
set_input_delay {*}$core_edge -max 350 $through_inputs
set_input_delay {*}$core_edge -min 0 $through_inputs
set_output_delay {*}$core_edge -max 350 $through_outputs
set_output_delay {*}$core_edge -min 0 $through_outputs

# register port
set register_budget [expr {$register_period / 2}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_edge -max $register_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $register_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# scan
# the highest scan bit carries the reg_clk chain, every lower bit a clk chain
set chains [llength [get_ports scan_in*]]
set register_chain_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set register_chain_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set core_chain_in [get_ports "scan_in\[[expr {$chains - 2}]:0\]"]
set core_chain_out [get_ports "scan_out\[[expr {$chains - 2}]:0\]"]
set core_test_budget [expr {$core_period / 2.0}]
set_input_delay {*}$core_edge -max $core_test_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $core_test_budget $core_chain_in
set_input_delay {*}$core_edge -min 0 $core_chain_in
set_output_delay {*}$core_edge -max $core_test_budget $core_chain_out
set_output_delay {*}$core_edge -min 0 $core_chain_out
set_input_delay {*}$register_edge -max $register_budget $register_chain_in
set_input_delay {*}$register_edge -min 0 $register_chain_in
set_output_delay {*}$register_edge -max $register_budget $register_chain_out
set_output_delay {*}$register_edge -min 0 $register_chain_out

# asynchronous resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers: one clk period bounds
# the wire to the first stage, and hold is left out because a late edge is only taken a cycle later
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock domain crossings
# clk and reg_clk are asynchronous: address, data and read data stay stable while a request is open
# and are read only behind a synchronizer, so each crossing must land within one clk period after
# the register port budget, and hold is left out
set crossing [expr {$register_budget + $core_period}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
