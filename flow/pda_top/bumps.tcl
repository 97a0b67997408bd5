# Bump feed points for the static drop, as a [power] table for sign-off

# Each rail's 16 um pads stand on a 50 um grid, VSS offset by half a pitch both
# ways, and a pad feeds the M9 straps under it at its middle and both edges.

set bump_pitch 50.0
set bump_pad 16.0
set bump_first {VDD {25.0 25.0} VSS {50.0 50.0}}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set half [expr {$bump_pad / 2}]

set file_name $::env(RESULTS_DIR)/pda_top.bumps.toml
set out [open $file_name w]
puts $out "# Bump feed points of pda_top, written by flow/pda_top/bumps.tcl"
puts $out "\[power\]"
foreach {net first} $bump_first {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {![llength $straps]} {
    utl::error FLW 940 "No M9 strap on $net."
  }
  set points {}
  lassign $first x0 y0
  for {set bx $x0} {$bx + $half <= $die_x} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by $y0} {$by + $half <= $die_y} {set by [expr {$by + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x bottom top
        if {abs($x - $bx) > $half} continue
        foreach dy [list [expr {-$half}] 0.0 $half] {
          set y [expr {$by + $dy}]
          if {$y >= $bottom && $y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  puts $out "sources.$net = \["
  puts $out "  [join $points ",\n  "]"
  puts $out "\]"
  utl::info FLW 941 "$net: [llength $points] feed points under the bumps."
}
close $out
