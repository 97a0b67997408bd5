# Scan swap and the die of pda_top: the frozen outline, the tile array and the south strip

scan_swap scan_en

# The outline is frozen (doc/floorplan.rst, Frozen outline): the die comes
# from the configuration as fixed numbers. The tile array fixes the width,
# and the strip takes the height that the array leaves. The strip's
# utilization, which set the height at RTL freeze, is reported here and
# checked by scripts/check_floorplan_top.
lassign $::env(TOP_DIE_AREA) x0 y0 die_width die_height
set plan [top_plan 0.0]
if {abs([dict get $plan die_width] - $die_width) > 0.0005} {
  utl::error FLW 931 [format "The tile array needs a die %.3f um wide; the frozen outline is %.3f um." \
    [dict get $plan die_width] $die_width]
}
set strip [expr {round(($die_height - [dict get $plan die_height]) * 1000) / 1000.0}]
set margin $::top_core_margin
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set cell_area [top_cell_area]
lassign [top_master_size $::top_sram_master] sram_width sram_height
utl::info FLW 930 [format "Top outline: cell area %.1f um2, strip %.3f um at %.1f%%, die %.3f x %.3f um." \
  $cell_area $strip [expr {100.0 * ($cell_area + $::top_srams * $sram_width * $sram_height) / ($strip * $die_width)}] \
  $die_width $die_height]
