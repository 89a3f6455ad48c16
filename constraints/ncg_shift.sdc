create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# test inputs
# shift mode: scan flops load SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode high holds the reset synchronizers released
set_case_analysis 1 [get_ports scan_mode]

# variation
source constraints/ocv.sdc

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]
set core_period 10000
set register_period 10000
set half_period 5000

# register port and its scan chain
set chains [llength [get_ports scan_in*]]
set register_inputs [get_ports "reg_req reg_write reg_addr* reg_wdata* scan_in\[[expr {$chains - 1}]\]"]
set register_outputs [get_ports "reg_ack reg_rdata* scan_out\[[expr {$chains - 1}]\]"]
set_input_delay {*}$register_edge -max $half_period $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max $half_period $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# every other port on clk
set core_inputs [get_ports "page_* req_valid req_data* out_credit ft_in_* scan_en scan_mode scan_in\[[expr {$chains - 2}]:0\]" -filter "direction == input"]
set core_outputs [get_ports "page_ready req_ready out_* ft_out_* scan_out\[[expr {$chains - 2}]:0\]" -filter "direction == output"]
set_input_delay {*}$core_edge -max $half_period $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $half_period $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# asynchronous resets
# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers: one clk period bounds
# the wire to the first stage, and hold is left out because a late edge is only taken a cycle later
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clock domain crossings
# clk and reg_clk are asynchronous: address, data and read data stay stable while a request is open
# and are read only behind a synchronizer, so each crossing must land within one clk period after
# the register port budget, and hold is left out
set crossing [expr {$half_period + $core_period}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
