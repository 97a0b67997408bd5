# Placed-top timing in one mode (REPORT_SDC) at every corner, with placement parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/pda_top.odb
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1

# The strip's own paths, from a register or clock gate below the tile array to
# another, with ideal clocks: the dispatcher's and the packers' paths that the
# tree's skew and variation will later cut into (clock gates' enables, that is
# their gating checks, included).
set strip_top [dict get [top_plan [top_strip_from_die]] strip]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set strip_cells {}
foreach cell [concat [all_registers -edge_triggered] [get_cells -quiet -filter "ref_name =~ ICG*"]] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {[$box yMax] <= $strip_top * $dbu && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend strip_cells $cell
  }
}
set strip_paths [find_timing_paths -from $strip_cells -to $strip_cells -path_delay max -corner slow \
  -group_path_count 1 -endpoint_path_count 1]
# One path a group comes back, the clock crossings' max-delay group first, so
# the worst is the least slack over them all: the first alone read +573.6 ps
# where the clk group's worst was +0.6 ps (sixth 1.1 GHz build).
if {[llength $strip_paths]} {
  set worst [tcl::mathfunc::min {*}[lmap path $strip_paths {get_property $path slack}]]
  puts [format "strip: setup worst %.1f ps over paths between the strip's %d registers and clock gates, slow" \
    $worst [llength $strip_cells]]
} else {
  puts "strip: no timed path between the strip's registers"
}
report_checks -from $strip_cells -to $strip_cells -corner slow -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -digits 1
