# Changes on the finished tile, ahead of the GDS

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Pin shapes one track wide. The pins were drawn two minimum widths tall, and the deck
# forbids an even multiple of the minimum width on M4 (M4.W.3). The router's wire into
# each pin is one minimum width on the same track, so the connection stays.
set block [ord::get_db_block]
set resized 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      if {$y1 - $y0 == 2 * $width} {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $width / 2}]
        set y1 [expr {$y0 + $width}]
        incr resized
      } elseif {$x1 - $x0 == 2 * $width} {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $width / 2}]
        set x1 [expr {$x0 + $width}]
        incr resized
      }
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
utl::info FLW 940 "ECO: $resized pin shapes cut to one minimum width."

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
