# pda_tile constraints in ps and fF, with tile_mode and tile_period from the mode files
source /opt/signoff/sdc.tcl
if {![info exists tile_mode]} { set tile_mode flow }
# The grades' periods, beside this file, or in the repository where the flow reads a copy of it
set grades_file [file join [file dirname [info script]] pda_grades.tcl]
if {![file exists $grades_file] && [info exists ::env(REPO_ROOT)]} {
  set grades_file [file join $::env(REPO_ROOT) constraints pda_grades.tcl]
}
set grade_level tile
source $grades_file
if {![info exists tile_period]} { set tile_period $grade_period }

# clock
create_clock -name clk -period $tile_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable, left free in the flow so that shift paths get hold repair
if {$tile_mode eq "func"} {
  # Functional mode holds scan_en low at the port.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
  # Shift holds SE high at the scan flip-flops only: held at the clock gates it would stop
  # OpenSTA's clock at them, and the register file's rows would go untimed.
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# channel registers of the top on every port (Tile port timing budgets)
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
# The tile's timing views leave the driver out: write_timing_model would count it into every arc.
if {$tile_mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 150 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 120 $outputs
set_output_delay {*}$outside -min -40 $outputs

# The scan chain inputs come straight from a top port, with no channel register:
# their data changes at the top's mean clock arrival, and the whole clock path
# to the tile's registers, the top's share too, is late-derated against it. Their
# minimum input delay is derived for such an input (Tile port timing budgets,
# Chain inputs), so that the tile carries their hold delay itself, in both modes.
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
