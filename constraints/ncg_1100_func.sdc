# func mode of the top, 1.1 GHz grade: the clk period in ps, set here alone
set core_period 909
source constraints/ncg_func_common.sdc
