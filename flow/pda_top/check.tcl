# Placed-top checks with one SDC (CHECK_SDC) at a time

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_top.odb
source $::env(LAYER_PARASITICS_FILE)

read_sdc_strict $::env(CHECK_SDC)
check_constrained
check_legal_placement
check_macros {R0 MY}
check_supplies
utl::info FLW 937 "Checks passed with [file tail $::env(CHECK_SDC)]."
