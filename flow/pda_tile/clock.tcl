# After the tree: port budgets follow the clock arrival, then timing repair

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect
