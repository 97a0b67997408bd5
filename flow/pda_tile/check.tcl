# Placed-tile checks for CI, with one SDC (CHECK_SDC) at a time

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/pda_tile.odb"}]
source $::env(LAYER_PARASITICS_FILE)

read_sdc_strict $::env(CHECK_SDC)
check_constrained
check_legal_placement
check_macros
check_supplies
utl::info FLW 936 "Checks passed with [file tail $::env(CHECK_SDC)]."
