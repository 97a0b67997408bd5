# Tile array and SRAM row of pda_top

set plan [top_plan [top_strip_from_die]]

# Tile t in row t/2 and column t mod 2, the east column mirrored
foreach inst [top_instances $::top_tile_master [expr {$::top_rows * $::top_columns}]] {
  set index [top_instance_index [$inst getName]]
  set column [expr {$index % $::top_columns}]
  set x [lindex [dict get $plan column_x] $column]
  set y [lindex [dict get $plan row_y] [expr {$index / $::top_columns}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [expr {$column == 0 ? "R0" : "MY"}] -exact
}

# One SRAM per tile row, west to east
foreach inst [top_instances $::top_sram_master $::top_srams] place [dict get $plan sram_places] {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# No cells in the channels between tile rows or over the top row, but at their
# ends: the router crosses a tile only on M7, and logic spread through those
# channels sent hundreds of nets across the tiles, which global routing left on
# M3 over them. Their rows are cut back to the central channel and the margins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_width [dict get $plan tile_width]
set blocked {}
for {set row 0} {$row < $::top_rows} {incr row} {
  set bottom [expr {round(([lindex [dict get $plan row_y] $row] + [dict get $plan tile_height]) * $dbu)}]
  foreach x [dict get $plan column_x] {
    lappend blocked [list [expr {round($x * $dbu)}] [expr {round(($x + $tile_width) * $dbu)}] $bottom]
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach span $blocked {
    lassign $span x0 x1 bottom
    if {[$box yMin] < $bottom} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $x0 || $a >= $x1} {
        lappend kept $piece
        continue
      }
      if {$a < $x0} { lappend kept [list $a $x0] }
      if {$b > $x1} { lappend kept [list $x1 $b] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} continue
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    set first [expr {$origin_x + int(ceil(double($a - $origin_x) / $spacing)) * $spacing}]
    set count [expr {($b - $first) / $spacing}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_[incr index] $site $first $origin_y $orient HORIZONTAL $count $spacing
  }
}
utl::info FLW 945 "$cut rows cut back to the central channel and the margins."
