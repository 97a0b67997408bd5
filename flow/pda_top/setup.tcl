# Parasitics, the project's Tcl library and the floorplan geometry of pda_top, for every stage

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5, far below the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach library [lsort [glob $::env(REPO_ROOT)/flow/lib/*.tcl]] {
  source $library
}

# Floorplan
set ::top_tile_master pda_tile
set ::top_sram_master fakeram_256x128
set ::top_rows 8
set ::top_columns 2
set ::top_srams 8
set ::top_channel 10.0
set ::top_strip_utilization 0.52
set ::top_sram_channel 15.0
set ::top_core_margin 1.08

# Tiles sit on the site grid in x and on the M4 track grid in y, so that their
# edge pins land on the top's tracks. Rounding always narrows a channel.
set ::top_grid_x 0.054
set ::top_grid_y 0.048

proc top_snap {value grid direction} {
  set steps [expr {$value / $grid}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round(round($steps) * $grid * 1000) / 1000.0}]
}

proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "pda_top: no LEF master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Cell area of the top's own logic, tiles and SRAMs left out
proc top_cell_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Sizes and places of the floorplan, from the tile's abstract and the strip height
proc top_plan {strip} {
  lassign [top_master_size $::top_tile_master] tile_width tile_height
  lassign [top_master_size $::top_sram_master] sram_width sram_height

  set channel_x [top_snap $::top_channel $::top_grid_x down]
  set column_x [list $channel_x [top_snap [expr {$channel_x + $tile_width + $::top_channel}] $::top_grid_x down]]
  set die_width [top_snap [expr {[lindex $column_x 1] + $tile_width + $::top_channel}] $::top_grid_x down]
  set row_pitch [top_snap [expr {$tile_height + $::top_channel}] $::top_grid_y down]
  set row_y {}
  for {set row 0} {$row < $::top_rows} {incr row} {
    lappend row_y [expr {$strip + $row * $row_pitch}]
  }
  set die_height [expr {round(([lindex $row_y end] + $tile_height + $::top_channel) * 1000) / 1000.0}]

  # Four facing pairs, pins inward across the pair's logic channel, centred
  set pair_width [expr {2 * $sram_width + $::top_sram_channel}]
  set sram_x0 [top_snap [expr {($die_width - $::top_srams / 2 * $pair_width) / 2}] $::top_grid_x down]
  set sram_y [top_snap [expr {$strip - $::top_channel - $sram_height}] $::top_grid_y down]
  set sram_places {}
  for {set pair 0} {$pair < $::top_srams / 2} {incr pair} {
    set x [expr {$sram_x0 + $pair * $pair_width}]
    lappend sram_places [list $x $sram_y MY] [list [expr {$x + $sram_width + $::top_sram_channel}] $sram_y R0]
  }

  return [dict create tile_width $tile_width tile_height $tile_height sram_width $sram_width \
    sram_height $sram_height column_x $column_x row_y $row_y row_pitch $row_pitch strip $strip \
    die_width $die_width die_height $die_height sram_places $sram_places]
}

# The strip height is then the die height less the array and its north margin.
proc top_strip_from_die {} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set plan [top_plan 0.0]
  return [expr {round(($die_height - [dict get $plan die_height]) * 1000) / 1000.0}]
}

proc top_strip_height {cell_area die_width} {
  lassign [top_master_size $::top_sram_master] sram_width sram_height
  set strip [expr {($cell_area + $::top_srams * $sram_width * $sram_height) / ($::top_strip_utilization * $die_width)}]
  return [top_snap $strip $::top_grid_y up]
}

# Index of a tile or SRAM from its instance name, such as u_tile_5 or u_row_5.u_sram.u_macro
proc top_instance_index {name} {
  if {[regexp {(\d+)\]?[^\d]*$} $name -> index]} {
    return $index
  }
  error "pda_top: no index in instance name $name"
}

proc top_instances {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [top_instance_index [$inst getName]] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap item $found {lindex $item 0}]
  set expected {}
  for {set index 0} {$index < $count} {incr index} {
    lappend expected $index
  }
  if {$indices ne $expected} {
    error "pda_top: $master_name instances have indices {$indices}, expected 0 to [expr {$count - 1}]"
  }
  return [lmap item $found {lindex $item 1}]
}
