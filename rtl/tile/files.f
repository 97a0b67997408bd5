rtl/common/pda_pkg.sv
rtl/common/pda_clock_gate.sv
rtl/tile/pda_tile_fifo.sv
rtl/tile/pda_tile_tables.sv
rtl/tile/pda_tile_emission.sv
rtl/tile/pda_tile_prefix.sv
rtl/tile/pda_tile_regfile.sv
rtl/tile/pda_tile_lanes.sv
rtl/tile/pda_tile_argmax.sv
rtl/tile/pda_tile_bestbase.sv
rtl/tile/pda_tile_renorm.sv
rtl/tile/pda_tile_record.sv
rtl/tile/pda_tile.sv
