# Clock tree of pda_top: trunk, spine and tile taps by hand, the register tree by the tree builder

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {pin} {
  return [box_center [[sta::sta_to_db_pin $pin] getBBox]]
}

# A clock buffer at a place, fed from a net, driving a new net NAME_net. A net
# named as its driver broke the SPEF (net:node read as instance:pin) and the
# Verilog of the finished top.
proc clock_buffer {name location input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  lassign $location x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# The instance that drives a net
proc driver_name {net} {
  return [[[$net getFirstOutput] getInst] getName]
}

proc move_loads {pins net} {
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
}

# Mean late arrival at the slow corner, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Sinks
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::top_tile_master"] -filter "name == clk"]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::top_sram_master"] -filter "name == clk"]
set register_loads {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
  if {$pin ni $tile_pins && $pin ni $sram_pins} {
    lappend register_loads $pin
  }
}
utl::info FLW 950 "clk drives [llength $tile_pins] tiles, [llength $sram_pins] SRAMs and [llength $register_loads] registers and clock gates."

# The SRAMs leave the clock before the tree is built, or the tree builder puts
# them on a macro tree of their own, clocked well before the registers.
foreach pin $sram_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# Geometry: the central channel's middle and each tile row's clock pin height
set plan [top_plan [top_strip_from_die]]
set channel_x [expr {([lindex [dict get $plan column_x] 0] + [dict get $plan tile_width] + [lindex [dict get $plan column_x] 1]) / 2}]
set row_pins [dict create]
foreach pin $tile_pins {
  set index [top_instance_index [get_full_name [get_cells -of_objects $pin]]]
  dict lappend row_pins [expr {$index / $::top_columns}] $pin
}
set row_y {}
for {set row 0} {$row < $::top_rows} {incr row} {
  lappend row_y [lindex [pin_center [lindex [dict get $row_pins $row] 0]] 1]
}
lassign [box_center [[[ord::get_db_block] findBTerm clk] getBBox]] pin_x pin_y

# Trunk from the clk pin east along the channel between rows 3 and 4
set trunk [clock_buffer clock_trunk_0 [list 3.0 $pin_y] $clock_net]
set trunk [clock_buffer clock_trunk_1 [list [expr {$channel_x / 2}] $pin_y] $trunk]
set root [clock_buffer clock_root [list $channel_x $pin_y] $trunk]

# Spine: each half, quarter and row tap at the middle of what it drives, so
# that every row's tap is as far from the root as any other. Returns the tap
# nets by row. The tiles' spine names its buffers clock_*, the channels'
# clock_chan_*.
proc build_spine {prefix input} {
  global channel_x pin_y row_y
  set half_y [list [expr {([lindex $row_y 0] + [lindex $row_y 3]) / 2}] [expr {([lindex $row_y 4] + [lindex $row_y 7]) / 2}]]
  set taps [dict create]
  foreach half {0 1} name {south north} {
    set middle [expr {($pin_y + [lindex $half_y $half]) / 2}]
    set repeater [clock_buffer ${prefix}_${name}_0 [list $channel_x $middle] $input]
    set half_net [clock_buffer ${prefix}_${name}_1 [list $channel_x [lindex $half_y $half]] $repeater]
    for {set quarter 0} {$quarter < 2} {incr quarter} {
      set first [expr {4 * $half + 2 * $quarter}]
      set quarter_y [expr {([lindex $row_y $first] + [lindex $row_y [expr {$first + 1}]]) / 2}]
      set quarter_net [clock_buffer ${prefix}_${name}_2_$quarter [list $channel_x $quarter_y] $half_net]
      foreach row [list $first [expr {$first + 1}]] {
        dict set taps $row [clock_buffer ${prefix}_tap_$row [list $channel_x [lindex $row_y $row]] $quarter_net]
      }
    }
  }
  return $taps
}

set spine [clock_buffer clock_spine [list $channel_x $pin_y] $root]
dict for {row tap} [build_spine clock $spine] {
  move_loads [dict get $row_pins $row] $tap
}

# Branch south into the strip, a repeater every row pitch, ending in the band
# between the SRAMs and tile row 0. The strip's registers hang on it.
set strip_y [expr {[lindex $row_y 0] - [dict get $plan tile_height] / 2 - $::top_channel / 2}]
set branch $root
set pitch [expr {($pin_y - $strip_y) / ceil(($pin_y - $strip_y) / [dict get $plan row_pitch])}]
set index 0
for {set y [expr {$pin_y - $pitch}]} {$y > $strip_y + 1.0} {set y [expr {$y - $pitch}]} {
  set branch [clock_buffer clock_branch_$index [list $channel_x $y] $branch]
  incr index
}
set branch [clock_buffer clock_branch_$index [list $channel_x $strip_y] $branch]

# The registers placed up between the tiles, the sample and record channels'
# and any other that placement put there, hang on a spine of their own from
# the root, with a tap at each tile row: from the strip they would be up to
# 700 um away. On the strip's tree, dispatcher registers placed at y = 562 um
# were clocked 600 ps after the strip; on one tree for all channels, built
# from the root, their arrivals spread over 130 ps and far leaves' clock slew
# reached 257 ps. Each register goes to the row tap nearest in height.
set channel [clock_buffer clock_channels [list $channel_x $pin_y] $root]
set channel_taps [build_spine clock_chan $channel]
set strip_top [dict get $plan strip]
set strip_loads {}
set channel_loads [dict create]
foreach pin $register_loads {
  lassign [pin_center $pin] x y
  if {$y > $strip_top} {
    set nearest 0
    for {set row 1} {$row < $::top_rows} {incr row} {
      if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $nearest])} {
        set nearest $row
      }
    }
    dict lappend channel_loads $nearest $pin
  } else {
    lappend strip_loads $pin
  }
}
move_loads $strip_loads $branch
set counts {}
# A row with no channel registers gets no tap.
dict for {row tap} $channel_taps {
  if {[dict exists $channel_loads $row]} {
    move_loads [dict get $channel_loads $row] $tap
    lappend counts [llength [dict get $channel_loads $row]]
  } else {
    odb::dbInst_destroy [[ord::get_db_block] findInst [driver_name $tap]]
    odb::dbNet_destroy $tap
    lappend counts 0
  }
}
utl::info FLW 955 "[llength $strip_loads] clock loads in the strip; in the channels by tile row: [join $counts {, }]."

# The tree builder starts from clocks on the branch and on each channel tap
# that has loads. The real clocks are read again once the tree is built.
create_clock -name clk -period 1000 [get_pins [driver_name $branch]/Y]
dict for {row tap} $channel_taps {
  if {[dict exists $channel_loads $row]} {
    create_clock -name clk_chan_$row -period 1000 [get_pins [driver_name $tap]/Y]
  }
}
create_clock -name pclk -period 10000 [get_ports pclk]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none

# Each group's register clock pins, for the balance below
set groups [dict create]
set pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  lappend pins [get_full_name $pin]
}
dict set groups strip $pins

# Whether a clock net hangs below the root through buffers only, past no clock gate
proc ungated {net root} {
  while {$net ne $root} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  return 1
}

# Each SRAM's clock comes ahead of the registers that feed it. Its inputs
# need 50 ps of hold in its view at every corner; clocked level with those
# registers, hold repair put about 5,000 delay buffers on the write data,
# address and enables, 60% of the top's hold buffers. The clock pin gets a
# buffer of its own beside it, fed from the net of the strip's tree, within
# reach and taken by no other SRAM, whose arrival plus that buffer comes
# nearest TOP_SRAM_CLOCK_LEAD ps (slow corner) before the mean arrival of the
# feeding registers. The write side gives that lead up from its setup, where
# one register and an inverter leave most of the period; the read side gains it.
# On a leaf itself, two SRAMs 58 um off made that leaf's clock slew the worst
# of the top (64.5 ps at TT at sign-off).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [[ord::get_db_block] findNet [$branch getName]]

# The strip tree's nets below the branch, with the driver's late arrival and
# the places of the driver and the loads
proc tree_nets {root} {
  set found [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [box_center [$iterm getBBox]]
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    dict set found [$net getName] [list $arrival $places]
  }
  return $found
}
set candidates [tree_nets $root_net]

# The SRAM buffer and the wire to it took 45 to 60 ps at the slow corner with
# placement parasitics. The arrival reached is measured and reported below.
set sram_buffer_delay 50.0
set sram_reach 60.0
set taken {}
set sram_buffers {}
foreach pin $sram_pins {
  lassign [pin_center $pin] x y
  set sram [get_cells -of_objects $pin]
  set feeding [get_pins -of_objects [get_fanin -to [get_pins -of_objects $sram -filter "direction == input && name != clk"] \
    -startpoints_only -only_cells] -filter "is_register_clock"]
  if {![llength $feeding]} {
    utl::error FLW 956 "No register feeds [get_full_name $sram]."
  }
  set feeding_arrival [mean_arrival $feeding]
  set target [expr {$feeding_arrival - $::env(TOP_SRAM_CLOCK_LEAD)}]
  set best ""
  set best_cost 1e9
  set nearest_distance 1e9
  dict for {name candidate} $candidates {
    if {$name in $taken} continue
    lassign $candidate arrival places
    set distance 1e9
    foreach place $places {
      lassign $place px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    set nearest_distance [expr {min($nearest_distance, $distance)}]
    if {$distance > $sram_reach} continue
    set cost [expr {abs($arrival + $sram_buffer_delay - $target)}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 957 [format "No clock net within %.0f um of %s; the nearest is %.1f um away." \
      $sram_reach [get_full_name $pin] $nearest_distance]
  }
  lappend taken $best
  set index [top_instance_index [get_full_name $sram]]
  set buffer_net [clock_buffer clock_sram_$index [list $x $y] [[ord::get_db_block] findNet $best]]
  [sta::sta_to_db_pin $pin] connect $buffer_net
  lappend sram_buffers $index $pin $feeding_arrival $best $best_distance $best_arrival
}
estimate_parasitics -placement
foreach {index pin feeding_arrival net distance net_arrival} $sram_buffers {
  utl::info FLW 951 [format "%s from %s, %.1f um away (%.1f ps) through clock_sram_%d: clock at %.1f ps, its feeding registers at %.1f ps." \
    [get_full_name $pin] $net $distance $net_arrival $index [get_property $pin arrival_max_rise] $feeding_arrival]
}
delete_clock -all
detailed_placement

# Balance: every channel row, the strip and each tile row (its pins plus the
# tile's own insertion delay from its slow view) to the latest of them. A
# plain clock serves here: derates and budgets come with the SDC below.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
balance_groups [balance_top_groups] {estimate_parasitics -placement} clock_delay
delete_clock -all
detailed_placement

# Chain neighbours on different clock leaves fail hold on the direct QN to SI
# hop, so the chains are regrouped by leaf.
scan_reorder_by_clock $::env(RESULTS_DIR)/scan_chains.txt

# The SDC, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_latency -digits 1

# The regrouped chains leave long scan wires, so slews come first. Routed
# wires came out slower than estimated here: 68 pins over the slew limit at
# the slow corner with no margin.
set ::env(SLEW_MARGIN) $::env(TOP_SLEW_MARGIN)
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
