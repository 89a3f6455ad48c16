create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test inputs
# shift mode: scan flops load SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test
set_case_analysis 1 [get_ports scan_mode]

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

# every port at half the shift period
set half_period 5000
set_input_delay {*}$clock_edge -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$clock_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clock_edge -max $half_period [all_outputs]
set_output_delay {*}$clock_edge -min 0 [all_outputs]
