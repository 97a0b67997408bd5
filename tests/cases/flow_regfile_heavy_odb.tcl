# Check input for scripts/check_regfile_share --odb: a copy of the tile in which cells of other
# modules take the register file's instance path until it holds over half of the cell area.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set delimiter [$block getHierarchyDelimiter]
set prefix "u_regfile$delimiter"

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# logic cells in and out of the register file
set total 0.0
set inside 0.0
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set total [expr {$total + [area $inst]}]
  if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
    set inside [expr {$inside + [area $inst]}]
  } else {
    lappend outside $inst
  }
}

# The moved cells keep their old name under u_regfile/moved/, which no register-file cell uses.
foreach inst $outside {
  if {$inside > 0.5 * $total} break
  set name [$inst getName]
  if {![$inst rename "${prefix}moved$delimiter$name"]} {
    error "cannot rename $name"
  }
  set inside [expr {$inside + [area $inst]}]
}
puts "register file share after renaming: [format %.1f [expr {100.0 * $inside / $total}]]%"

write_db $::env(BAD_ODB)
