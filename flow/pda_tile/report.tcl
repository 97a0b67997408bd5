# Placed-tile timing in one mode (REPORT_SDC) at every corner, with placement parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_tile.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

report_wns -max
report_tns -max
report_worst_slack -min
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
