# Clock tree of pda_top: trunk, spine and tile taps by hand, the register tree by the tree builder

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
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
# that every tile pin is as far from the root as any other
set spine [clock_buffer clock_spine [list $channel_x $pin_y] $root]
set half_y [list [expr {([lindex $row_y 0] + [lindex $row_y 3]) / 2}] [expr {([lindex $row_y 4] + [lindex $row_y 7]) / 2}]]
foreach half {0 1} name {south north} {
  set middle [expr {($pin_y + [lindex $half_y $half]) / 2}]
  set repeater [clock_buffer clock_${name}_0 [list $channel_x $middle] $spine]
  set half_net [clock_buffer clock_${name}_1 [list $channel_x [lindex $half_y $half]] $repeater]
  for {set quarter 0} {$quarter < 2} {incr quarter} {
    set first [expr {4 * $half + 2 * $quarter}]
    set quarter_y [expr {([lindex $row_y $first] + [lindex $row_y [expr {$first + 1}]]) / 2}]
    set quarter_net [clock_buffer clock_${name}_2_$quarter [list $channel_x $quarter_y] $half_net]
    foreach row [list $first [expr {$first + 1}]] {
      set tap [clock_buffer clock_tap_$row [list $channel_x [lindex $row_y $row]] $quarter_net]
      move_loads [dict get $row_pins $row] $tap
    }
  }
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
# and any other that placement put there, hang on a tree of their own from the
# root: from the strip they would be up to 700 um away. On the strip's tree,
# dispatcher registers placed at y = 562 um were clocked 600 ps after the strip.
set channel [clock_buffer clock_channels [list $channel_x $pin_y] $root]
set strip_top [dict get $plan strip]
set strip_loads {}
set channel_loads {}
foreach pin $register_loads {
  if {[lindex [pin_center $pin] 1] > $strip_top} {
    lappend channel_loads $pin
  } else {
    lappend strip_loads $pin
  }
}
move_loads $strip_loads $branch
move_loads $channel_loads $channel
utl::info FLW 955 "[llength $strip_loads] clock loads in the strip, [llength $channel_loads] in the channels."

# The tree builder starts from clocks on the branch and the channel root. The
# real clocks are read again once the tree is built.
create_clock -name clk -period 1000 [get_pins [driver_name $branch]/Y]
create_clock -name clk_channels -period 1000 [get_pins [driver_name $channel]/Y]
create_clock -name pclk -period 10000 [get_ports pclk]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none

# Each group's register clock pins, for the balance below
set groups [dict create]
foreach {group clock} {strip clk channels clk_channels} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    lappend pins [get_full_name $pin]
  }
  dict set groups $group $pins
}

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

# Each SRAM's clock pin goes on the leaf, among those within reach, whose
# arrival is nearest the mean arrival of the registers that feed the SRAM: the
# nearest leaf alone clocked one SRAM 225 ps after its write data's registers,
# a hold miss of 144 ps at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [dict create]
set root_net [get_nets [$branch getName]]
foreach name [dict get $groups strip] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[ungated $net $root_net]} {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves $db_net [list [get_property $pin arrival_max_rise] {*}[pin_center $pin]]
  }
}
set sram_reach 60.0
foreach pin $sram_pins {
  lassign [pin_center $pin] x y
  set sram [get_cells -of_objects $pin]
  set feeding [get_pins -of_objects [get_fanin -to [get_pins -of_objects $sram -filter "direction == input && name != clk"] \
    -startpoints_only -only_cells] -filter "is_register_clock"]
  if {![llength $feeding]} {
    utl::error FLW 956 "No register feeds [get_full_name $sram]."
  }
  set target [mean_arrival $feeding]
  set best ""
  set best_cost 1e9
  set nearest_distance 1e9
  dict for {net sinks} $leaves {
    set distance 1e9
    set arrival 0.0
    foreach sink $sinks {
      lassign $sink sink_arrival sink_x sink_y
      set arrival [expr {$arrival + $sink_arrival / [llength $sinks]}]
      set distance [expr {min($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    set nearest_distance [expr {min($nearest_distance, $distance)}]
    if {$distance > $sram_reach} continue
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 957 [format "No clock leaf within %.0f um of %s; the nearest is %.1f um away." \
      $sram_reach [get_full_name $pin] $nearest_distance]
  }
  [sta::sta_to_db_pin $pin] connect $best
  utl::info FLW 951 [format "%s on %s, %.1f um away: leaf at %.1f ps, its %d feeding registers at %.1f ps." \
    [get_full_name $pin] [$best getName] $best_distance $best_arrival [llength $feeding] $target]
}
delete_clock -all
detailed_placement

# Balance: each register group's mean arrival against the tile pins' arrival
# plus the tile's own insertion delay from its slow view, less the margin. A
# plain clock serves here: derates and budgets come with the SDC below.
set view_file [open $::env(TOP_TILE_SLOW_LIB)]
set view [read $view_file]
close $view_file
regexp {pin\("clk"\).*?min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tile_min
regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> tile_max
if {![info exists tile_min] || ![info exists tile_max]} {
  utl::error FLW 954 "No clock tree paths on the clk pin of $::env(TOP_TILE_SLOW_LIB)."
}
set tile_latency [expr {($tile_min + $tile_max) / 2 - $::env(TOP_TILE_LATENCY_MARGIN)}]

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
dict set groups tiles [lmap pin $tile_pins {get_full_name $pin}]

# Lateness of each register group against its target, in ps
proc lateness {} {
  global groups tile_latency
  estimate_parasitics -placement
  set tiles [mean_arrival [get_pins [dict get $groups tiles]]]
  set late [dict create]
  foreach group {strip channels} {
    dict set late $group [expr {[mean_arrival [get_pins [dict get $groups $group]]] - $tiles - $tile_latency}]
  }
  return $late
}

# One delay buffer ahead of the first buffer of a group: the spine's for the
# tiles, the last of the branch for the strip and the channel root. It stands
# beside that buffer, so that it drives no long wire.
proc delay_group {group} {
  global spine branch channel delays
  set head [dict get [dict create tiles $spine strip $branch channels $channel] $group]
  set input [get_pins [driver_name $head]/A]
  set name clock_delay_[incr delays]
  insert_buffer -buffer_cell $::env(TOP_DELAY_BUFFER) -load_pins $input \
    -buffer_name $name -net_name ${name}_net -location [pin_center $input]
}

# Delay goes first ahead of the tiles while a register group is late, then
# ahead of each group that is early, one buffer at a time until the next would
# overshoot by more than half its delay.
set delays 0
set late [lateness]
utl::info FLW 952 [format "Tile insertion %.1f to %.1f ps in its view; strip registers %.1f ps, channel registers %.1f ps from the target." \
  $tile_min $tile_max [dict get $late strip] [dict get $late channels]]
set step 40.0
while {$delays < 40 && [tcl::mathfunc::max {*}[dict values $late]] > $step / 2} {
  set before [tcl::mathfunc::max {*}[dict values $late]]
  delay_group tiles
  set late [lateness]
  set step [expr {$before - [tcl::mathfunc::max {*}[dict values $late]]}]
}
foreach group {strip channels} {
  while {$delays < 40 && [dict get $late $group] < -$step / 2} {
    set before [dict get $late $group]
    delay_group $group
    set late [lateness]
    set step [expr {[dict get $late $group] - $before}]
  }
}
utl::info FLW 953 [format "%d delay buffers: strip registers %.1f ps, channel registers %.1f ps from the target." \
  $delays [dict get $late strip] [dict get $late channels]]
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

# The regrouped chains leave long scan wires, so slews come first.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# new buffers onto the supply nets
global_connect

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
