# Cells of REGFILE_ODB by owner and master, as 'REGFILE key fields' lines for scripts/check_regfile_share
read_db $::env(REGFILE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delimiter [$block getHierarchyDelimiter]
puts "REGFILE BLOCK [$block getName]"
puts "REGFILE DELIMITER $delimiter"

# Clock buffers are named after the net they drive, which gives names such as
# clkbuf_4_9__f_u_regfile\/g_well... with an escaped delimiter. Only a leading
# instance path with a plain delimiter places a cell in the register file.
set prefix "$::env(REGFILE_INSTANCE)$delimiter"
set length [string length $prefix]

# cells by owner and master
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  # The resizer and the clock tree builder give the cells they insert the source type TIMING.
  set added [expr {[$inst getSourceType] eq "TIMING"}]
  set plain [string map [list "\\$delimiter" ""] $name]
  if {[string equal -length $length $prefix $name]} {
    set owner [expr {$added ? "regfile_added" : "regfile"}]
  } elseif {$added && [string first $delimiter $plain] < 0} {
    set owner unattributed
  } else {
    set owner other
  }
  dict incr counts [list $owner [[$inst getMaster] getName]]
}

dict for {key count} $counts {
  lassign $key owner name
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts "REGFILE CELLS $owner $name [$master getType] $count [format %.6f $area]"
}
puts "REGFILE END"
