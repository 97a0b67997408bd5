# Timing view of the finished top at one corner (CORNERS), and its abstract LEF,
# for integration: functional mode, from an SDC without port drivers.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_top.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/pda_top.spef

set ::clock_tree_built 1
set top_mode func
set top_views 1
read_sdc $::env(TOP_SDC)

# The model holds the tree's insertion delay, counted from the clock pins.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(RESULTS_DIR)/pda_top_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pda_top.lef
}
