# After the power grid (POST_PDN_TCL): the bump feed points, the channel stages,
# then the margins beside the tiles closed to placement

source $::env(TOP_FLOW_DIR)/bumps.tcl
source $::env(TOP_FLOW_DIR)/stages.tcl
source $::env(TOP_FLOW_DIR)/margins.tcl
