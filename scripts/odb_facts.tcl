# Prints facts about the database FACTS_ODB as 'FACT KEY fields' lines for the checks
source [file join [file dirname [file normalize [info script]]] .. flow lib scan.tcl]

read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline
puts "FACT DIE [box_um [$block getDieArea]]"
puts "FACT CORE [box_um [$block getCoreArea]]"

# cells by master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts "FACT MASTER $name $count [format %.6f $area] [$master getType] [$master isBlock]"
}

# unplaced cells
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
puts "FACT UNPLACED $unplaced"

# ports
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side west
      foreach {name distance} $distances {
        if {$distance < [dict get $distances $side]} { set side $name }
      }
      puts "FACT PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] $side [um $x] [um $y]"
    }
  }
}

# macros and blockages
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "FACT MACRO [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
  }
}
foreach blockage [$block getBlockages] {
  puts "FACT BLOCKAGE [$blockage isSoft] [box_um [$blockage getBBox]]"
}

# Cells whose centre lies inside a box, for keep-out checks by the caller.
if {[info exists ::env(FACTS_KEEPOUTS)]} {
  foreach keepout $::env(FACTS_KEEPOUTS) {
    lassign $keepout x0 y0 x1 y1
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && ![[$inst getMaster] isBlock]} { incr inside }
    }
    puts "FACT KEEPOUT $x0 $y0 $x1 $y1 $inside"
  }
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

# chains from every scan_in port
set flops [scan_flops]
puts "FACT SCANFLOPS [llength $flops]"
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end none
  set last none
  set visited [dict create]
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set end [expr {[llength $next] ? "branch" : "open"}]
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} { set end $item; break }
    if {[dict exists $visited [$item getName]]} { set end loop; break }
    dict set visited [$item getName] 1
    incr length
    set last [$item getName]
    set clock [scan_clock_source [$item findITerm CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$item findITerm QN] getNet]
  }
  puts "FACT CHAIN [$bterm getName] $end $length [join $clocks ,] $last"
}

puts "FACT END"
