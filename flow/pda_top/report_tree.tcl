# Timing of the top with its clock tree, in one mode (REPORT_SDC) at every corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_top.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Parasitics
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

foreach corner {slow fast} {
  puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -digits 1
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 8 -digits 1
