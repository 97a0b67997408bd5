# Tile pins, all on the east edge that faces the central channel

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set bottom [expr {double([$die yMin]) / $dbu + 1.0}]
set top [expr {double([$die yMax]) / $dbu - 1.0}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# clock at mid-height
place_edge_pin clk east M4 $middle

# samples and tables below the clock, in arrival order
set inputs [concat scan_in\[0\] scan_out\[0\] smp_valid smp_first [port_bits smp_data] smp_taken \
  cfg_we [port_bits cfg_addr] [port_bits cfg_wdata] rst_n]
place_edge_pins $inputs east M4 $bottom [expr {$middle - 1.0}]

# records above the clock
set outputs [concat scan_en rec_valid rec_well [port_bits rec_frame] [port_bits rec_data] \
  scan_in\[1\] scan_out\[1\]]
place_edge_pins $outputs east M4 [expr {$middle + 1.0}] $top
