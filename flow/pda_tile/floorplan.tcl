# Scan swap and the tile's outline

scan_swap scan_en

lassign [outline_for_area [design_cell_area] $::env(TILE_UTILIZATION) $::env(TILE_ASPECT) \
  $::env(TILE_MARGIN)] die core
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
