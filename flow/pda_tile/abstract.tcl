# Timing view of the tile at one corner (CORNERS), and its abstract LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_tile.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
set tile_mode abstract
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# The model holds the tree's insertion delay, counted from the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/pda_tile_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pda_tile.lef
}
