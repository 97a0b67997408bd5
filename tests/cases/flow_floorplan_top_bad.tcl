# Check input for scripts/check_floorplan_top: a top floorplan that breaks its rules.
# Two stream pins trade places, a tile leaves its column, an SRAM turns away from its pair,
# and the die's south edge moves 20 um north, which shortens the strip and leaves the frozen outline.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set first [pin_x {s_axis_tdata[3]}]
set second [pin_x {s_axis_tdata[4]}]
place_pin -pin_name {s_axis_tdata[3]} -layer M5 -location [list $second 0.1] -pin_size {0.048 0.2} -force_to_die_boundary
place_pin -pin_name {s_axis_tdata[4]} -layer M5 -location [list $first 0.1] -pin_size {0.048 0.2} -force_to_die_boundary

set tile [$block findInst u_tile_5]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $dbu}] $y

set sram [$block findInst u_row_2.u_sram.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [expr {[$die yMin] + 20 * $dbu}] [$die xMax] [$die yMax]]

write_db $::env(BAD_ODB)
