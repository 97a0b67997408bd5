# Balance of the top's clock groups, used after the tree is built (placement
# parasitics) and again after global routing (routing parasitics).
#
# A group is the set of clock sinks below one head buffer of the hand-built
# tree: each tile row's tap (its two tile clock pins), each channel row's tap
# and the strip's branch. A group's effective arrival is the mean late arrival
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

# groups: dict name -> {head offset}. Returns dict name -> effective arrival.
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
proc balance_groups {groups estimate prefix {rounds 6}} {
  global balance_delays
  set balance_delays($prefix) 0
  set sinks [dict create]
  dict for {name group} $groups {
    dict set sinks $name [balance_sinks [lindex $group 0]]
    if {![llength [dict get $sinks $name]]} {
      utl::error FLW 959 "Clock group $name has no sinks."
    }
  }
  eval $estimate
  set arrivals [balance_measure $groups $sinks]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  # A BUFx2 in a chain adds about 23 ps at the slow corner. The first round
  # aims at 70% of each gap, since the step is not yet measured: aimed at the
  # whole gap at 15 ps a buffer, it overshot by up to 130 ps.
  set step [dict create]
  dict for {name value} $arrivals {
    dict set step $name 20.0
  }
  balance_report $arrivals "before"
  for {set round 0} {$round < $rounds} {incr round} {
    set added [dict create]
    set aim [expr {$round == 0 ? 0.7 : 1.0}]
    set rounding [expr {$round == 0 ? 0.0 : 0.5}]
    dict for {name value} $arrivals {
      set gap [expr {$target - $value}]
      set count [expr {int($aim * $gap / [dict get $step $name] + $rounding)}]
      if {$count > 0} {
        dict set added $name $count
      }
    }
    if {![dict size $added]} break
    dict for {name count} $added {
      for {set i 0} {$i < $count} {incr i} {
        balance_delay [lindex [dict get $groups $name] 0] $prefix
      }
    }
    eval $estimate
    set measured [balance_measure $groups $sinks]
    dict for {name count} $added {
      set gained [expr {([dict get $measured $name] - [dict get $arrivals $name]) / $count}]
      dict set step $name [expr {max($gained, 5.0)}]
    }
    set arrivals $measured
  }
  balance_report $arrivals [format "after %d delay buffers (target %.1f ps)," $balance_delays($prefix) $target]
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
    dict set groups tiles_$row [list clock_tap_$row $tile_latency]
    # A channel row with no registers has no tap.
    if {[$block findInst clock_chan_tap_$row] ne "NULL"} {
      dict set groups channels_$row [list clock_chan_tap_$row 0.0]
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
