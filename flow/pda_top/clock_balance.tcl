# Balance of the top's clock groups, used after the tree is built (placement
# parasitics) and again after global routing (routing parasitics).
#
# A group is the set of clock sinks below one head buffer of the hand-built
# tree: each tile row's tap (its two tile clock pins), each row's channel
# head on that tap, each margin head of the strip's registers beside the row
# on that tap, and the strip's branch. A group's effective arrival is the mean late arrival
# at its sinks at the slow corner, plus, for tile pins, the tile's own
# insertion delay from its slow view: the tile's registers see both. Delay
# buffers go ahead of each early head until every group is within half a
# buffer's delay of the latest one. Delay is only ever added.

proc balance_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The tile's insertion delay, the mean of the min and max clock tree paths of
# the clk pin in its slow view
proc balance_tile_latency {view_path} {
  set handle [open $view_path]
  set view [read $handle]
  close $handle
  if {![regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tile_min] ||
      ![regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tile_max]} {
    utl::error FLW 954 "No clock tree paths on the clk pin of $view_path."
  }
  return [list $tile_min $tile_max [expr {($tile_min + $tile_max) / 2.0}]]
}

# Clock sinks below an instance's output: through buffers, inverters and clock
# gates, down to register, SRAM and tile clock pins. Returns STA pins.
proc balance_sinks {head_name} {
  set head [get_cells -quiet $head_name]
  if {![llength $head]} {
    utl::error FLW 958 "No clock head $head_name."
  }
  set sinks {}
  set queue [list [get_nets -of_objects [get_pins -of_objects $head -filter "direction == output"]]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || [string match INV* $ref] || [string match ICG* $ref]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue $next
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Mean late rising arrival of a group's sinks, in ps, from the current
# parasitics and clocks (propagated)
proc balance_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# groups: dict name -> {head offset ?master?}, the master naming the only sinks
# that count. Returns dict name -> effective arrival.
proc balance_measure {groups sinks} {
  set result [dict create]
  dict for {name group} $groups {
    lassign $group head offset
    dict set result $name [expr {[balance_arrival [dict get $sinks $name]] + $offset}]
  }
  return $result
}

# One delay buffer ahead of a head, beside it, so that it drives no long wire
proc balance_delay {head_name prefix} {
  global balance_delays
  set input [get_pins $head_name/A]
  set name ${prefix}_[incr balance_delays($prefix)]
  set location [[sta::sta_to_db_pin $input] getBBox]
  set x [balance_um [expr {([$location xMin] + [$location xMax]) / 2}]]
  set y [balance_um [expr {([$location yMin] + [$location yMax]) / 2}]]
  insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -load_pins $input \
    -buffer_name $name -net_name ${name}_net -location [list $x $y]
}

# Adds delay ahead of every group that is early against the latest group at
# the start by more than half a buffer's delay, as many buffers a round as the
# gap holds, then measures again. The target stays put: chasing the latest
# group after each round delayed every group by 60 ps more than needed.
# estimate is the command that refreshes parasitics. Returns the final
# effective arrivals.
proc balance_groups {groups estimate prefix {rounds 6} {targets ""}} {
  global balance_delays
  set balance_delays($prefix) 0
  set sinks [dict create]
  dict for {name group} $groups {
    set found [balance_sinks [lindex $group 0]]
    # A tile row's group counts its tile pins only, not the channel registers
    # that hang on the same tap below their own head.
    if {[llength $group] > 2} {
      set found [lmap pin $found {expr {[get_property [get_cells -of_objects $pin] ref_name] eq [lindex $group 2] ? $pin : [continue]}}]
    }
    dict set sinks $name $found
    if {![llength [dict get $sinks $name]]} {
      utl::error FLW 959 "Clock group $name has no sinks."
    }
  }
  eval $estimate
  set arrivals [balance_measure $groups $sinks]
  # Each group's target: given (a dict by group), or else the latest group's
  # arrival at the start, which stays put.
  if {$targets eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {name value} $arrivals {
      dict set targets $name $latest
    }
  }
  # A BUFx2 in a chain adds about 23 ps at the slow corner. The first round
  # aims at 70% of each gap, since the step is not yet measured: aimed at the
  # whole gap at 15 ps a buffer, it overshot by up to 130 ps. No group gets
  # more buffers in all than its starting gap at 10 ps a buffer: on global-
  # route parasitics the strip's arrival moved between rounds, and chasing it
  # put nine buffers on a 24.6 ps gap (third 1.1 GHz build).
  set step [dict create]
  set budget [dict create]
  set used [dict create]
  dict for {name value} $arrivals {
    dict set step $name 20.0
    dict set budget $name [expr {max(0, int(ceil(([dict get $targets $name] - $value) / 10.0)))}]
    dict set used $name 0
  }
  balance_report $arrivals "before"
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    set aim [expr {$round == 0 ? 0.7 : 1.0}]
    set rounding [expr {$round == 0 ? 0.0 : 0.5}]
    dict for {name value} $arrivals {
      set gap [expr {[dict get $targets $name] - $value}]
      set count [expr {int($aim * $gap / [dict get $step $name] + $rounding)}]
      set count [expr {min($count, [dict get $budget $name] - [dict get $used $name])}]
      if {$count > 0} {
        dict set added $name $count
        dict incr used $name $count
      }
    }
    # The first round aims short, and may add nothing where every gap is under
    # 1.4 buffers: the rounds after it round to the nearest buffer. Ending
    # there left rows 6 and 7's channel registers 17.5 and 18.6 ps early on
    # global-route parasitics (fourth 1.1 GHz build).
    if {![dict size $added]} {
      if {$round == 0} continue
      break
    }
    dict for {name count} $added {
      for {set i 0} {$i < $count} {incr i} {
        balance_delay [lindex [dict get $groups $name] 0] $prefix
      }
    }
    eval $estimate
    set measured [balance_measure $groups $sinks]
    # The first buffer ahead of a head gains less than those after it (it
    # also sharpens the head's input slew): on global-route parasitics one
    # buffer moved tile row 4 by 10.9 ps, and the four that the next round
    # sized from that moved it by 77.7 ps, 33.6 ps past its target (sixth
    # 1.1 GHz build). A step is taken as at least 15 ps.
    dict for {name count} $added {
      set gained [expr {([dict get $measured $name] - [dict get $arrivals $name]) / $count}]
      dict set step $name [expr {max($gained, 15.0)}]
    }
    set arrivals $measured
    balance_report $arrivals [format "round %d, %d delay buffers so far," [expr {$round + 1}] $balance_delays($prefix)]
  }
  set spread [lmap name [dict keys $arrivals] {expr {[dict get $arrivals $name] - [dict get $targets $name]}}]
  balance_report $arrivals [format "after %d delay buffers (%.1f to %.1f ps from their targets)," $balance_delays($prefix) \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  return $arrivals
}

proc balance_report {arrivals what} {
  set values [dict values $arrivals]
  set line [format "Clock groups %s effective arrival %.1f to %.1f ps at the slow corner:" $what \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  dict for {name value} $arrivals {
    append line [format " %s %.1f" $name $value]
  }
  utl::info FLW 952 $line
}

# The groups of the finished tree, found by their heads' names
proc balance_top_groups {} {
  set block [ord::get_db_block]
  lassign [balance_tile_latency $::env(TOP_TILE_SLOW_LIB)] tile_min tile_max tile_latency
  set groups [dict create]
  for {set row 0} {$row < $::top_rows} {incr row} {
    dict set groups tiles_$row [list clock_tap_$row $tile_latency $::top_tile_master]
    # A row with no channel registers has no channel head.
    if {[$block findInst clock_stage_$row] ne "NULL"} {
      dict set groups channels_$row [list clock_stage_$row 0.0]
    }
    # The strip's registers in the margins beside the row, if any
    foreach side {west east} {
      if {[$block findInst clock_margin_${side}_$row] ne "NULL"} {
        dict set groups margin_${side}_$row [list clock_margin_${side}_$row 0.0]
      }
    }
  }
  # The strip hangs on the last buffer of the branch.
  set last -1
  foreach inst [$block getInsts] {
    if {[regexp {^clock_branch_([0-9]+)$} [$inst getName] -> index]} {
      set last [expr {max($last, $index)}]
    }
  }
  if {$last < 0} {
    utl::error FLW 960 "No clock branch buffers."
  }
  dict set groups strip [list clock_branch_$last 0.0]
  return $groups
}

# The top's groups in two tiers: each row's channel head hangs below that
# row's tap, so delay ahead of a tap delays the row's channel registers too.
# Balanced in one pass, both got delay for the same gap, and the channel
# groups came out 18 to 50 ps after the tiles' registers (second 1.1 GHz
# build). The taps and the strip go first, to the latest of them; the channel
# heads, and the heads of the strip's registers in the margins beside a row,
# then go each to its own row's tile registers. Returns the arrivals of both
# tiers.
proc balance_top {estimate prefix {rounds 6} {stage_lead 0.0}} {
  set first [dict create]
  set second [dict create]
  dict for {name group} [balance_top_groups] {
    if {[string match channels_* $name] || [string match margin_* $name]} {
      dict set second $name $group
    } else {
      dict set first $name $group
    }
  }
  set arrivals [balance_groups $first $estimate $prefix $rounds]
  # Each row's channel registers aim at that row's tile registers, less a
  # lead that a later balance may take up: delay is only ever added.
  set targets [dict create]
  dict for {name group} $second {
    regexp {_([0-9]+)$} $name -> row
    dict set targets $name [expr {[dict get $arrivals tiles_$row] - $stage_lead}]
  }
  if {[dict size $second]} {
    set arrivals [dict merge $arrivals [balance_groups $second $estimate ${prefix}_stage $rounds $targets]]
  }
  balance_report $arrivals "after both tiers,"
  return $arrivals
}
