# Writes the pda_top pin file from the chunk buffer's order and reads it

set plan [top_plan [top_strip_from_die]]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc stream_group {first_in_byte out_byte} {
  set group {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set in_byte [expr {$first_in_byte + 2 * $pair}]
    lappend group {*}[bus s_axis_tdata [expr {8 * $in_byte}] [expr {8 * $in_byte + 15}]]
    lappend group {*}[bus m_axis_tdata [expr {8 * ($out_byte + $pair)}] [expr {8 * ($out_byte + $pair) + 7}]]
  }
  return $group
}

# South edge, west to east
set south [stream_group 0 0]
lappend south s_axis_tvalid s_axis_tready s_axis_tlast {*}[bus s_axis_tuser 0 18] m_axis_tvalid m_axis_tready m_axis_tlast
lappend south {*}[stream_group 8 4]

# West edge, south to north, with APB and test pins in the strip's south band,
# each tile row's chains at the channel mouth under it and clk at mid-height
set strip_pins [list {*}[bus apb_paddr 0 11] {*}[bus apb_pwdata 0 31] {*}[bus apb_prdata 0 31] \
  apb_psel apb_penable apb_pwrite apb_pready apb_pslverr pclk presetn rst_n scan_en \
  {scan_in[32]} {scan_out[32]} {scan_in[33]} {scan_out[33]} {scan_in[34]} {scan_out[34]}]
set mouths {}
for {set row 0} {$row < $::top_rows} {incr row} {
  set chains [list {*}[bus scan_in [expr {4 * $row}] [expr {4 * $row + 3}]] {*}[bus scan_out [expr {4 * $row}] [expr {4 * $row + 3}]]]
  if {$row == $::top_rows / 2} {
    set chains [linsert $chains 4 clk]
  }
  lappend mouths $chains
}

set die_width [dict get $plan die_width]
set count [llength $south]
set south_pitch [top_snap [expr {($die_width - 2 * $::top_channel) / ($count - 1)}] 0.048 down]
set south_x0 [expr {0.012 + [top_snap [expr {($die_width - ($count - 1) * $south_pitch) / 2}] 0.048 down]}]
set west_pitch 0.288

# Pins are 0.2 um deep and one minimum width wide, centred on the M5 and M4 tracks:
# the deck forbids an even multiple of the minimum width on M4 (M4.W.3).
set file_name $::env(RESULTS_DIR)/pda_top.pins.tcl
set out [open $file_name w]
puts $out "# pda_top pin file, written by flow/pda_top/pins.tcl"
puts $out [format "# south edge: %d pins, %.3f um apart, from x = %.3f um" $count $south_pitch $south_x0]
foreach pin $south {
  puts $out [format "place_pin -pin_name %s -layer M5 -location {%.3f 0.100} -pin_size {0.024 0.200} -force_to_die_boundary" \
    $pin $south_x0]
  set south_x0 [expr {$south_x0 + $south_pitch}]
}

proc west_group {out pins center pitch} {
  set y [expr {0.012 + [top_snap [expr {$center - ([llength $pins] - 1) * $pitch / 2}] 0.048 down]}]
  foreach pin $pins {
    puts $out [format "place_pin -pin_name %s -layer M4 -location {0.100 %.3f} -pin_size {0.200 0.024} -force_to_die_boundary" $pin $y]
    set y [expr {$y + $pitch}]
  }
}

puts $out [format "# west edge: %d pins, %.3f um apart, in groups at the strip and the channel mouths" \
  [expr {[llength $strip_pins] + [llength [concat {*}$mouths]]}] $west_pitch]

set strip [dict get $plan strip]
set sram_y [lindex [dict get $plan sram_places] 0 1]
west_group $out $strip_pins [expr {$::top_channel / 2 + ([llength $strip_pins] - 1) * $west_pitch / 2}] $west_pitch
west_group $out [lindex $mouths 0] [expr {($sram_y + [dict get $plan sram_height] + $strip) / 2}] $west_pitch
for {set row 1} {$row < $::top_rows} {incr row} {
  set below [expr {[lindex [dict get $plan row_y] [expr {$row - 1}]] + [dict get $plan tile_height]}]
  west_group $out [lindex $mouths $row] [expr {($below + [lindex [dict get $plan row_y] $row]) / 2}] $west_pitch
}
close $out

source $file_name
