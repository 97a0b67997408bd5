# Checks that stop a stage

# Reads an SDC and fails on any warning, such as a name that matches nothing.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} { utl::error FLW 930 "$file: $message" }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 931 "$file: [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Unconstrained endpoints, unclocked registers, loops and the rest of check_setup.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} { utl::error FLW 932 "check_setup:\n$log" }
}

proc check_legal_placement {} {
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    utl::error FLW 933 "check_placement: $violations violations."
  }
}

# Macros placed and fixed, inside the core, on the manufacturing grid, apart.
proc check_macros {{orientations {R0 MY MX R180}}} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend errors "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step || $y % $step} { lappend errors "$name is off the manufacturing grid" }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend errors "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} { utl::error FLW 934 "Macros:\n[join $errors \n]" }
}

# Every supply pin on a net of its kind, and each supply net a connected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set errors {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
    if {[llength $errors] > 20} break
  }
  if {[llength $errors]} { utl::error FLW 935 "Supplies:\n[join $errors \n]" }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}
