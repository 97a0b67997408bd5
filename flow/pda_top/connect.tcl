# After the stock repair following placement

# Hold at the SRAMs' inputs is timed again (flow/pda_top/place_repair.tcl)
unset_path_exceptions -hold -to [get_pins -of_objects [get_cells -filter "ref_name == $::top_sram_master"] \
  -filter "direction == input"]

# New cells onto the supply nets
global_connect
