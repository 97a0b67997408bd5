# Scan swap and the die of pda_top, from the tile array and the south strip

scan_swap scan_en

set cell_area [top_cell_area]
set die_width [dict get [top_plan 0.0] die_width]
set strip [top_strip_height $cell_area $die_width]
set plan [top_plan $strip]
set die_height [dict get $plan die_height]
set margin $::top_core_margin
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 930 [format "Top outline: cell area %.1f um2, strip %.3f um, die %.3f x %.3f um." \
  $cell_area $strip $die_width $die_height]
