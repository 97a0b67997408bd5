# Parasitics and the project's Tcl library, for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5, at 19.
set_wire_rc -clock -layer M5

foreach library [lsort [glob $::env(REPO_ROOT)/flow/lib/*.tcl]] {
  source $library
}
