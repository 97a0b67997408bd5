# Check input for the placed-tile checks: a copy of the placed tile with one fault,
# BREAK_WHAT = supply (a cell off VDD) or placement (a cell off its site).
read_db $::env(BREAK_FROM)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
if {$::env(BREAK_WHAT) eq "supply"} {
  [$inst findITerm VDD] disconnect
} else {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 13}] $y
}
write_db $::env(BREAK_TO)
