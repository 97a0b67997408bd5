# pda_top scan shift, both clocks at 100 MHz with the scan flip-flops shifting
set top_mode shift
set core_period 10000
set apb_period 10000
source constraints/pda_top.sdc
