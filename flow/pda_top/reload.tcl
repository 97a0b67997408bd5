# The tree-built top read again from DEF, with the copy of the tile abstract whose pins the router can reach

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/4_cts.def

# The routing layers live in the database, which DEF does not carry.
source $::env(FASTROUTE_TCL)

write_db $::env(RESULTS_DIR)/4_cts.odb
