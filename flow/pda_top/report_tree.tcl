# Timing of the top with its clock tree, in one mode (REPORT_SDC) at the corner
# that CORNERS names: one corner a session, as sign-off judges, since with
# both loaded the port budgets' reference register is chosen for both.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[env_var_exists_and_non_empty REPORT_ODB]} {
  read_db $::env(REPORT_ODB)
} else {
  read_db $::env(RESULTS_DIR)/pda_top.odb
}
source $::env(LAYER_PARASITICS_FILE)

# Parasitics, ahead of the constraints, so that the port budgets' reference
# register is chosen on them at this corner, as sign-off chooses it
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "report_tree: CORNERS names [llength $corner] corners; one a session"
}
puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps; max slew violations %d" \
  $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [sta::max_slew_violation_count]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
} else {
  report_checks -path_delay min -group_path_count 8 -digits 1
}
