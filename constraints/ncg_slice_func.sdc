# func mode of the slice, 1.0 GHz grade: the clk period in ps, set here alone
set period 1000
source constraints/ncg_slice_func_common.sdc
