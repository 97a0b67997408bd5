# Timing ECO on the finished top at one corner (CORNERS), ahead of its final
# reports and GDS. The stage runs it only where a session of that corner found
# a miss: hold at the fast corner, setup and hold at the slow one. Only new and
# resized cells move, and only their nets are routed again. ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN are in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "ECO: CORNERS names [llength $corner] corners; one a session"
}

# The parasitics come before the constraints, so that the port budgets'
# reference register is chosen on extracted wires at this corner, as sign-off
# chooses it. Read ahead of them, it was chosen on no wires at all and sat
# 30 ps after the mean at FF.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc eco_slacks {when} {
  utl::info FLW 980 [format "ECO %s, %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
    $when $::env(CORNERS) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# Cells before the ECO, with their masters
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
eco_slacks before
remove_fillers

# The routing layers, as the flow's global route sets them
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental
if {$corner eq "slow"} {
  # Slews on extracted wires: two channel nets that global route read under
  # the limit came out at 0.341 ns against 0.32.
  repair_design -slew_margin 10 -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# New and resized cells move; the rest stay where they are.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 981 "ECO: [llength $changed] new or resized cells."

# Their nets are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "ECO: [dict size $nets] nets routed again."
# Congestion is left to the detailed router, which reports what it cannot mend.
global_route -end_incremental -allow_congestion

# The detailed router can stop on a pin of an untouched net that it finds
# without an access point (DRT-1231). That net loses its wires too and the
# route starts again, as often as new pins are named.
proc eco_route {round} {
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
}
for {set round 1} {1} {incr round} {
  set log $::env(REPORTS_DIR)/eco_route_$round.log
  if {![catch {tee -file $log "eco_route $round"} message]} break
  if {$message ne "DRT-1231" || $round == 6} {
    error "ECO: detailed routing stopped in round $round ($message)"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  set freed 0
  foreach {line pin} $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin named by DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "ECO: pin $pin named by DRT-1231 has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    utl::warn FLW 984 "ECO: DRT-1231 on $pin, net [$net getName] is routed again."
  }
  if {!$freed} {
    error "ECO: DRT-1231 named no routed net in round $round"
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the top has unrouted nets."
}

# Fill again and the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extraction as the flow's final report makes it, for the next judgement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
utl::info FLW 983 "ECO written."
