# Scan replacement and chain stitching by odb

# plain flip-flop to scan twin, same drive and threshold
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match {SDF[HL]x*} [[$inst getMaster] getName]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst]} { lappend flops $inst }
  }
  return $flops
}

# The block's net on a port, created if the port has none.
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { utl::error FLW 901 "No port $port_name." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Swap every DFFHQN/DFFLQN for its SDFH/SDFL twin. SE goes to the enable port,
# and SI to the flop's own QN until the chains are stitched after placement.
# Instance and net names are kept, so registers keep their names.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match DFFASRH* $name]} {
      utl::error FLW 902 "[$inst getName] has an asynchronous reset, which no scan flip-flop has."
    }
    set twin_name [scan_twin_name $name]
    if {$twin_name eq ""} {
      if {[string match {DFF*} $name] || [string match {DHL*} $name] || [string match {DLL*} $name]} {
        utl::error FLW 903 "[$inst getName] ($name) has no scan twin."
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { utl::error FLW 904 "No master $twin_name in the libraries." }

    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${inst_name}_qn]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  utl::info FLW 905 "Scan swap: $count flip-flops replaced by their scan twins."
  return $count
}

# Clock port behind a clock pin, through clock gates, buffers and inverters,
# or else the name of the cell that drives the clock.
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Net inside an input port's buffer, with a buffer added where the flow left none.
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set net [scan_port_net $port_name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set name "scan_start_[string map {[ _ ] {}} $port_name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set inner [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin [[$block findBTerm $port_name] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth])}] \
      [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setPlacementStatus PLACED
    return $inner
  }
  return $net
}

# The pin that feeds an output port, past the port buffer, cut from its tie cell.
proc scan_output_sink {port_name} {
  set block [ord::get_db_block]
  set net [scan_port_net $port_name]
  set sink [$block findBTerm $port_name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 906 "$port_name is driven by [$tie getName]; expected a tie cell."
    }
    $sink disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  } elseif {$net ne "NULL"} {
    $sink disconnect
  }
  return $sink
}

# Order flops in a U: out along the lower half of the band from the pin side,
# back along the upper half, in columns that alternate up and down.
proc scan_order_band {flops toward_east column_width} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
          outward [list 1 0] {
    set west_first [expr {$toward_east ? !$outward : $outward}]
    set columns [dict create]
    foreach point $part {
      dict lappend columns [expr {[lindex $point 1] / $column_width}] $point
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$west_first} { set keys [lreverse $keys] }
    set up [expr {$outward}]
    foreach key $keys {
      set column [lsort -integer -index 2 [dict get $columns $key]]
      if {!$up} { set column [lreverse $column] }
      foreach point $column { lappend order [lindex $point 0] }
      set up [expr {!$up}]
    }
  }
  return $order
}

# Stitch chains by placement. Each chain is {scan_in_port scan_out_port clock_port};
# the chains of one clock split its flops into bands by height, the first chain lowest.
# Chains invert at every SDFH (QN only), so each ends on a buffer or an inverter
# that makes scan_out equal scan_in delayed by the chain length.
proc scan_stitch {chains args} {
  set max_length 4000
  set avoid_last {}
  set report ""
  foreach {key value} $args {
    switch -- $key {
      -max_length { set max_length $value }
      -avoid_last { set avoid_last $value }
      -report { set report $value }
      default { utl::error FLW 907 "scan_stitch: unknown option $key." }
    }
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  set domains [dict create]
  foreach inst [scan_flops] {
    dict lappend domains [scan_clock_source [$inst findITerm CLK]] $inst
  }
  set by_clock [dict create]
  foreach chain $chains {
    dict lappend by_clock [lindex $chain 2] $chain
  }
  dict for {source flops} $domains {
    if {![dict exists $by_clock $source]} {
      utl::error FLW 908 "[llength $flops] scan flip-flops on clock $source have no chain."
    }
  }

  set lines {}
  dict for {clock clock_chains} $by_clock {
    if {![dict exists $domains $clock]} { utl::error FLW 909 "No scan flip-flop on clock $clock." }
    set flops {}
    foreach inst [dict get $domains $clock] {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set count [llength $clock_chains]
    set start 0
    set index 0
    foreach chain $clock_chains {
      lassign $chain in_port out_port
      set end [expr {($index + 1) * $total / $count}]
      set band {}
      foreach item [lrange $flops $start [expr {$end - 1}]] { lappend band [lindex $item 0] }
      set start $end
      incr index
      if {[llength $band] > $max_length} {
        utl::error FLW 910 "Chain $in_port would hold [llength $band] flip-flops, over $max_length."
      }

      set pin_x [[[$block findBTerm $in_port] getBBox] xMin]
      set core_box [$block getCoreArea]
      set middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
      set order [scan_order_band $band [expr {$pin_x > $middle}] [expr {5 * $dbu}]]

      for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        set candidate [lindex $order $position]
        set name [$candidate getName]
        set avoided 0
        foreach pattern $avoid_last { if {[string match $pattern $name]} { set avoided 1 } }
        if {!$avoided} { break }
      }
      if {$position < 0} { utl::error FLW 911 "Chain $in_port has only synchronizer first stages." }
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

      set source [scan_input_net $in_port]
      set inverted 0
      set position 0
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $source
        lappend lines [format "%s %d %s %d" $in_port $position [$inst getName] $inverted]
        set source [[$inst findITerm QN] getNet]
        set inverted [expr {!$inverted}]
        incr position
      }

      set sink [scan_output_sink $out_port]
      set cell [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      set end_name "scan_end_[string map {[ _ ] {}} $in_port]"
      set end_cell [odb::dbInst_create $block [$db findMaster $cell] $end_name]
      set net_name ${end_name}_out
      if {[string match *dbBTerm* $sink] && [$block findNet $out_port] eq "NULL"} { set net_name $out_port }
      set end_net [odb::dbNet_create $block $net_name]
      [$end_cell findITerm A] connect $source
      [$end_cell findITerm Y] connect $end_net
      $sink connect $end_net
      set box [[lindex $order end] getBBox]
      $end_cell setLocation [$box xMin] [$box yMin]
      $end_cell setPlacementStatus PLACED
      utl::info FLW 912 "Chain $in_port -> $out_port: [llength $order] flip-flops on $clock, ends on $cell."
    }
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file "# chain position instance inverted, where inverted 1 means the flop holds scan_in inverted"
    puts $file [join $lines "\n"]
    close $file
  }
}

# Net that drives the clock buffer or gate on a clock net, or the net itself at the root.
proc scan_clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [$net getName] }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
  }
  return [$net getName]
}

# After the tree: reorder each stitched chain so that neighbours share a clock leaf.
# Neighbours on different leaves see the late and early derates on their split clock paths,
# which fails hold on the direct QN to SI hop. Ends stay, so the chain keeps its length and parity.
proc scan_reorder_by_clock {{report ""}} {
  set block [ord::get_db_block]
  set next [dict create]
  set starts {}
  foreach inst [scan_flops] {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [scan_is_flop [$driver getInst]]} {
      dict set next [[$driver getInst] getName] [$inst getName]
    } else {
      lappend starts $inst
    }
  }

  set lines {}
  set moved 0
  foreach start $starts {
    set chain [list $start]
    set name [$start getName]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain [$block findInst $name]
    }
    set in_port [[[$start findITerm SI] getNet] getName]
    set driver [[[$start findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      foreach bterm [[[[$driver getInst] findITerm A] getNet] getBTerms] { set in_port [$bterm getName] }
    }

    set groups [dict create]
    foreach inst [lrange $chain 1 end-1] {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend groups [scan_clock_parent $leaf] [$leaf getName] $inst
    }
    set order [list [lindex $chain 0]]
    set leaves 0
    dict for {parent members} $groups {
      set by_leaf [dict create]
      foreach {leaf inst} $members { dict lappend by_leaf $leaf $inst }
      dict for {leaf insts} $by_leaf { lappend order {*}$insts }
      incr leaves [dict size $by_leaf]
    }
    lappend order [lindex $chain end]

    for {set position 1} {$position < [llength $order]} {incr position} {
      set inst [lindex $order $position]
      set source [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $source} {
        $si disconnect
        $si connect $source
        incr moved
      }
    }
    set position 0
    foreach inst $order {
      lappend lines [format "%s %d %s %d" $in_port $position [$inst getName] [expr {$position % 2}]]
      incr position
    }
    utl::info FLW 913 "Chain from $in_port: [llength $order] flip-flops on $leaves clock leaves."
  }
  utl::info FLW 914 "Scan reorder: $moved scan inputs reconnected."
  if {$report ne ""} {
    set file [open $report w]
    puts $file "# chain-start net, position, instance, inverted (1: the flop holds scan_in inverted)"
    puts $file [join $lines "\n"]
    close $file
  }
}
