# Outline and pin placement helpers

# Standard-cell and macro area in um2, physical-only cells left out.
proc design_cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Tracks of a routing layer across an edge, in um.
proc edge_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {east west}} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  return [lmap position $positions { expr {double($position) / $dbu} }]
}

proc nearest_track {tracks position} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} { set best $track }
  }
  return $best
}

# One pin on an edge of the die, on the nearest track of the layer.
proc place_edge_pin {name edge layer position} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set track [nearest_track [edge_tracks $layer $edge] $position]
  set depth 0.2
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  # One minimum width: the deck forbids an even multiple of it on M4 (M4.W.3).
  set thickness [expr {double([$tech_layer getWidth]) / $dbu}]
  switch -- $edge {
    east  { set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $track]; set size [list $depth $thickness] }
    west  { set location [list [expr {double([$die xMin]) / $dbu + $depth / 2}] $track]; set size [list $depth $thickness] }
    north { set location [list $track [expr {double([$die yMax]) / $dbu - $depth / 2}]]; set size [list $thickness $depth] }
    south { set location [list $track [expr {double([$die yMin]) / $dbu + $depth / 2}]]; set size [list $thickness $depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Pins spread evenly between two positions on an edge, in the order given.
proc place_edge_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge $layer [expr {$from + $index * $step}]
    incr index
  }
}

# Bit names of a bus port, lowest bit first, or the port itself.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} { utl::error FLW 921 "No port $name." }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
