# Timing view of the routed tile at one corner (CORNERS), and its abstract LEF

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_tile.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/pda_tile.spef

set ::clock_tree_built 1
set tile_mode abstract
read_sdc $::env(TILE_SDC)

# The model holds the tree's insertion delay, counted from the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/pda_tile_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pda_tile.lef
}
