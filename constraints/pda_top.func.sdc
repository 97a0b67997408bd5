# pda_top functional mode, clk at 1.0 GHz and pclk at 100 MHz
set top_mode func
set core_period 1000
set apb_period 10000
source constraints/pda_top.sdc
