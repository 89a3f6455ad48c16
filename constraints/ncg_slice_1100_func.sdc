# func mode of the slice, 1.1 GHz grade: the clk period in ps, set here alone
set period 909
source constraints/ncg_slice_func_common.sdc
