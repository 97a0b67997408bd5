# Placement blockages in the west and east margins beside the tile columns,
# and over the channels between tile rows
# (POST_PDN_TCL, after the channel stages)
#
# The margins beside the tiles have rows so that the chain ports at each
# channel mouth and the clock trunk on the west edge have room for their
# buffers (doc/floorplan.rst, Frozen outline). Left open along their whole
# height, they took the strip's overflow: in the fifth 1.1 GHz build's
# placement 1,650 cells of the strip's logic stood there, the APB block's
# counters up to y = 400 um and the east SRAM rows' traceback up to 300 um,
# the counter's carry chain missed setup by 104 ps before repair, and, hung
# on the strip's tree, those registers spread the strip's clock arrivals from
# 566 to 971 ps at SS. The east margin has no ports and is closed above the
# strip; the west margin is closed beside each tile but for a window of
# TOP_MARGIN_WINDOW um on either side of each channel mouth.

set plan [top_plan [top_strip_from_die]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_height [dict get $plan tile_height]
set row_y [dict get $plan row_y]
set strip [dict get $plan strip]
set west_end [lindex [dict get $plan column_x] 0]
set east_start [expr {[lindex [dict get $plan column_x] 1] + [dict get $plan tile_width]}]
set window $::env(TOP_MARGIN_WINDOW)

proc margin_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
# Each blockage stays between the margin rows' end cells, which the tap cell
# step has already placed: covered by a blockage, they failed the placement
# check (DPL-0033, 9,894 cells "placed in rows" failed). Rows between the same
# end cells are closed together. Returns the area closed.
proc margin_close {x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match PHY_EDGE_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {$x1 < $x_low || $x2 > $x_high || $y1 < $y_low - 1e-6 || $y2 > $y_high + 1e-6} continue
    if {[dict exists $rows $y1]} {
      lassign [dict get $rows $y1] low high top
      dict set rows $y1 [list [expr {min($low, $x2)}] [expr {max($high, $x1)}] $top]
    } else {
      dict set rows $y1 [list $x2 $x1 $y2]
    }
  }
  if {![dict size $rows]} {
    utl::error FLW 976 [format "No margin rows with end cells between x = %.3f and %.3f um, y = %.3f and %.3f um." \
      $x_low $x_high $y_low $y_high]
  }
  set area 0.0
  set band {}
  foreach y [lsort -real [dict keys $rows]] {
    lassign [dict get $rows $y] low high top
    if {[llength $band] && [lindex $band 0] == $low && [lindex $band 1] == $high && abs([lindex $band 3] - $y) < 1e-6} {
      lset band 3 $top
      continue
    }
    if {[llength $band]} {
      margin_blockage [lindex $band 0] [lindex $band 2] [lindex $band 1] [lindex $band 3]
      set area [expr {$area + ([lindex $band 1] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 2])}]
    }
    set band [list $low $high $y $top]
  }
  margin_blockage [lindex $band 0] [lindex $band 2] [lindex $band 1] [lindex $band 3]
  return [expr {$area + ([lindex $band 1] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 2])}]
}
set blocked [margin_close $east_start $die_x2 $strip $die_y2]
for {set row 0} {$row < $::top_rows} {incr row} {
  set bottom [lindex $row_y $row]
  set top [expr {$bottom + $tile_height}]
  # Row 0's chain ports stand in the strip; over the last row there is no mouth.
  set y1 [expr {$row == 0 ? $bottom : $bottom + $window}]
  set y2 [expr {$row == $::top_rows - 1 ? $die_y2 : $top - $window}]
  set blocked [expr {$blocked + [margin_close 0.0 $west_end $y1 $y2]}]
}
utl::info FLW 969 [format "Margins beside the tiles closed to placement: %.1f um2, west windows of %.1f um at each channel mouth." \
  $blocked $window]

# The channels between tile rows, and the margin over the top row, carry no
# rows beside the central channel, but the global placer counts their area:
# at a density of 0.4 it put two buffers there that the detailed placer could
# not bring to a row within its reach (DPL-0036, seventh 1.1 GHz build).
set column_end [expr {$west_end + [dict get $plan tile_width]}]
set column_start [lindex [dict get $plan column_x] 1]
set channels 0.0
for {set row 0} {$row < $::top_rows} {incr row} {
  set y1 [expr {[lindex $row_y $row] + $tile_height}]
  set y2 [expr {$row == $::top_rows - 1 ? $die_y2 : [lindex $row_y [expr {$row + 1}]]}]
  margin_blockage $west_end $y1 $column_end $y2
  margin_blockage $column_start $y1 $east_start $y2
  set channels [expr {$channels + ($column_end - $west_end + $east_start - $column_start) * ($y2 - $y1)}]
}
utl::info FLW 977 [format "Channels between tile rows closed to placement: %.1f um2." $channels]
