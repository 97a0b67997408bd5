# Scan swap and the tile's outline

scan_swap scan_en

# The outline is frozen (doc/floorplan.rst, Tile outline): die and core come
# from the configuration as fixed numbers. The cell area entering placement is
# reported against the 54% utilization that set them; the floorplan stage's
# utilization check holds it to that figure.
set ::env(DIE_AREA) $::env(TILE_DIE_AREA)
set ::env(CORE_AREA) $::env(TILE_CORE_AREA)
lassign $::env(TILE_CORE_AREA) x0 y0 x1 y1
utl::info FLW 920 [format "Outline: frozen core %.3f x %.3f um holds a cell area of %.1f um2 at %.1f%%." \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] [design_cell_area] \
  [expr {100.0 * [design_cell_area] / (($x1 - $x0) * ($y1 - $y0))}]]
