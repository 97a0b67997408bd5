# Ahead of the flow's global route: a first global route, the clock groups
# balanced again with routing parasitics, and the constraints read anew.
#
# Placement parasitics misjudged the long clock wires: balanced within 6 ps
# after the tree, the strip's registers were 65 ps early against the tiles'
# once routed. The port budgets count from the register nearest the mean
# clock arrival, chosen when the constraints are read. Chosen at the tree and
# kept in its constraints, that register sat 30 ps after the mean at FF once
# the top was extracted, so the flow's hold repair of the inputs fell short of
# sign-off's. Read here, on routing parasitics of the balanced tree, the
# choice is the one that the flow's global route then repairs against.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

proc grt_refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Balance on a plain clock: derates and budgets come with the constraints below.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental
balance_groups [balance_top_groups] grt_refresh clock_route_delay 8
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
delete_clock -all

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk pclk} {
  foreach corner {slow fast} {
    utl::info FLW 947 [format "Mean %s arrival at %s: %.1f ps." $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
