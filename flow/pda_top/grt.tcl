# Before the flow's global route (PRE_GLOBAL_ROUTE_TCL). The clock groups are
# balanced and the constraints read anew ahead of this session
# (flow/pda_top/route_prep.tcl).

# Slews, as after the tree, with the same margin
set ::env(SLEW_MARGIN) $::env(TOP_SLEW_MARGIN)
