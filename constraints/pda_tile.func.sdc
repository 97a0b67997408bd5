# pda_tile functional mode, clk at 1.0 GHz
set tile_mode func
set tile_period 1000
source constraints/pda_tile.sdc
