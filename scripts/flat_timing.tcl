# Flat timing of pda_top across the hierarchy, in OpenSTA, one corner and one mode a session.
#
# Reads both levels' final netlists (the tiles are modules here, not cells),
# the top's SPEF and the tile's SPEF once for each of the 16 copies, and the
# top's SDC for the mode. Writes report.txt (worst paths) and summary.txt.
#
# The SDC counts port budgets from the mean clock arrival of the top's own
# registers, as the top's sign-off does: in the flat design the tiles'
# registers would join that mean, so they are left out of it here.
#
# Environment: FLAT_LIBS (a file listing the Liberty files of the corner),
# FLAT_CORNER, FLAT_MODE, FLAT_SDC, TOP_V, TOP_SPEF, TILE_V, TILE_SPEF, FLAT_OUT.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 2
  }
  return $::env($name)
}
foreach name {FLAT_LIBS FLAT_CORNER FLAT_MODE FLAT_SDC TOP_V TOP_SPEF TILE_V TILE_SPEF FLAT_OUT} {
  set $name [need $name]
}
foreach file [list $FLAT_LIBS $FLAT_SDC $TOP_V $TOP_SPEF $TILE_V $TILE_SPEF] {
  if {![file readable $file]} {
    puts "FLAT ERROR: can't read $file"
    exit 2
  }
}
file mkdir $FLAT_OUT
set started [clock seconds]

set handle [open $FLAT_LIBS]
set libs [split [string trim [read $handle]]]
close $handle
foreach lib $libs {
  if {[string match *pda_tile* $lib]} {
    puts "FLAT ERROR: the tile's timing view $lib is in the list; the flat run reads its netlist"
    exit 2
  }
  read_liberty $lib
}
read_verilog $TILE_V
read_verilog $TOP_V
link_design pda_top

set tiles [get_cells -filter "ref_name == pda_tile"]
if {[llength $tiles] != 16} {
  puts "FLAT ERROR: [llength $tiles] tile instances in the top netlist, expected 16"
  exit 2
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

read_spef $TOP_SPEF
foreach tile $tile_names {
  read_spef -path $tile $TILE_SPEF
}

# The SDC sources the sign-off's arrival helpers; once they are read, their
# register list drops the tiles' registers (see above).
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[string match */sdc.tcl [lindex $args end]]} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::latencies_all $skip] {
        dict for {pin corners} $pins {
          if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::tile_names} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
set ::clock_tree_built 1
flat_source $FLAT_SDC
set_propagated_clock [all_clocks]

# Paths from and to ports are grouped apart; the clock groups hold the rest.
group_path -name in_ports -from [all_inputs]
group_path -name out_ports -to [all_outputs]

set report $FLAT_OUT/report.txt
close [open $report w]
set summary [open $FLAT_OUT/summary.txt w]
puts $summary "# flat timing of pda_top, mode $FLAT_MODE, corner $FLAT_CORNER, written by scripts/flat_timing.tcl"
foreach {delay check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  set violating [sta::endpoint_violation_count $delay]
  puts $summary [format "FLAT %s %s %s worst %.1f ps total %.1f ps violating %d" $FLAT_MODE $FLAT_CORNER $check \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $violating]
  report_checks -path_delay $delay -group_path_count 1 -digits 1 -fields {slew cap fanout} >> $report
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
}
puts $summary [format "FLAT %s %s cells %d seconds %d" $FLAT_MODE $FLAT_CORNER \
  [llength [get_cells -hierarchical *]] [expr {[clock seconds] - $started}]]
close $summary
puts "FLAT DONE $FLAT_OUT/summary.txt"
