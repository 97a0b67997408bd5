# pda_tile scan shift, clk at 100 MHz with the scan flip-flops shifting
set tile_mode shift
set tile_period 10000
source constraints/pda_tile.sdc
