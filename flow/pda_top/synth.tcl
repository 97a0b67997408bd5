# Tile black box without parameters

# The black box keeps the tile's local parameters, which the timer's netlist
# reader can't parse, so its instances lose them before mapping.
set dump [tee -q -s result.string dump t:pda_tile]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:pda_tile
}

# Register arrays to flip-flops word by word before synthesis proper, as in the
# tile (flow/pda_tile/synth.tcl): every flip-flop keeps the RTL's name.
yosys proc
yosys opt_clean
yosys memory_dff
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
