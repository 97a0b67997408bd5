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
