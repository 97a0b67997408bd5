# pda_top constraints in ps and fF, read by the flow and by the mode files
source /opt/signoff/sdc.tcl
if {![info exists top_mode]} { set top_mode flow }
# The grades' periods, beside this file, or in the repository where the flow reads a copy of it
set grades_file [file join [file dirname [info script]] pda_grades.tcl]
if {![file exists $grades_file] && [info exists ::env(REPO_ROOT)]} {
  set grades_file [file join $::env(REPO_ROOT) constraints pda_grades.tcl]
}
set grade_level top
source $grades_file
if {![info exists core_period]} { set core_period $grade_period }
if {![info exists apb_period]} { set apb_period 10000 }

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan enable
if {$top_mode eq "func"} {
  # Functional mode holds scan_en low at the port.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # Shift holds SE high at the top's scan flip-flops only. Held at a clock gate,
  # it would stop OpenSTA's clock there and leave the flip-flops behind it untimed.
  # The synthesized netlist has no scan flip-flops yet, so it holds nothing.
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  }
}

# port drivers and loads
# The top's timing views leave the driver out: write_timing_model would count it into every arc.
if {![info exists top_views] || !$top_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Slew limit of every pin at the slow corner. The cells' Liberty sets 320 ps on
# input pins only and the tile's views set none, so a net that drives only tile
# pins had no limit in the flow, while sign-off holds its driver to 320 ps too.
set_max_transition 320 [current_design]

# chunk and segment streams, clk
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# APB, pclk
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains, each on its own clock
set scan_core_inputs [get_ports {scan_en scan_in[*]}]
set scan_core_outputs [get_ports {scan_out[*]}]
set scan_apb_input [get_ports {scan_in[34]}]
set scan_apb_output [get_ports {scan_out[34]}]
set scan_core_inputs [delete_from_list $scan_core_inputs $scan_apb_input]
set scan_core_outputs [delete_from_list $scan_core_outputs $scan_apb_output]
set scan_budget [expr {$top_mode eq "shift" ? 4000 : 400}]
set_input_delay {*}$core -max $scan_budget $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
if {$top_mode eq "flow"} {
  # The chain inputs into the tiles go straight to a tile pin. The flow, with
  # both corners in one session, measures their hold against a reference
  # register chosen for both corners, and sign-off, one corner a session,
  # against one chosen for its corner: the fast corner read 14 ps worse at
  # sign-off, and flat timing 1 ps worse again. The flow repairs them with
  # 20 ps more hold in hand.
  set tile_scan_inputs [list]
  for {set chain 0} {$chain < 32} {incr chain} {
    lappend tile_scan_inputs [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}$core -min -20 $tile_scan_inputs
}
set_output_delay {*}$core -max $scan_budget $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$apb -max 4000 $scan_apb_input
set_input_delay {*}$apb -min 0 $scan_apb_input
set_output_delay {*}$apb -max 4000 $scan_apb_output
set_output_delay {*}$apb -min 0 $scan_apb_output
if {$top_mode eq "flow"} {
  # scan_en changes only while clk runs at the shift rate, and the first clk
  # edge after a change comes one shift period (10 ns) later or more
  # (doc/interface.rst, Scan; asserted by the scan shift simulation). The flow,
  # which runs the clocks at their functional rates, gives it that period.
  # Sign-off needs no exception: its func mode holds scan_en at 0 and its
  # shift mode runs the clocks at the shift rate.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]

  # Into the pclk flip-flops, scan_en would otherwise fall under the crossing
  # bound below, which takes no multicycle. Shift times these paths.
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# crossings between clk and pclk
if {$top_mode eq "flow"} {
  # The flow reads these constraints before the scan swap replaces the
  # registers named below, so it bounds the same crossings clock to clock.
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
} else {
  # The APB request and its held address, data and direction cross into clk,
  # where the data is taken two or more cycles after the request passes its
  # synchronizer. A bound of one clk period keeps the data ahead of it.
  set_max_delay $grade_period -ignore_clock_latency -from [get_cells u_apb.req*] -to [get_clocks clk]
  set_false_path -hold -from [get_cells u_apb.req*] -to [get_clocks clk]

  # The acknowledge, read data and error cross back into pclk, where the data
  # is taken only after the acknowledge passes its synchronizer.
  set_max_delay $grade_period -ignore_clock_latency -from [get_cells u_regs.ack*] -to [get_clocks pclk]
  set_false_path -hold -from [get_cells u_regs.ack*] -to [get_clocks pclk]
}

# resets
# Both resets are asynchronous at the pins and enter each domain through a
# two-stage synchronizer. rst_n also gives the APB side its view of the core
# reset. Each is bounded to one functional clk period, with no hold check.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Each reset gets a nominal arrival at its own clock so that the timer counts
# its synchronizers as constrained. The bound above is what times them.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
