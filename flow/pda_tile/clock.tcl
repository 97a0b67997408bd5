# After the tree: scan order by clock leaf, port budgets from the clock arrival, then timing repair

# Chain neighbours on different clock leaves failed hold on nearly every hop (OCV on the split
# clock paths), which cost 3,600 hold buffers. Regrouping the chains by leaf leaves a few hundred.
scan_reorder_by_clock $::env(RESULTS_DIR)/scan_chains.txt

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect
