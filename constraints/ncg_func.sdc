# func mode of the top, 1.0 GHz grade: the clk period in ps, set here alone
set core_period 1000
source constraints/ncg_func_common.sdc
