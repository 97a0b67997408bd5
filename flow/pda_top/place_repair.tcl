# Before the stock repair after placement

# The SRAMs' inputs are left out of hold repair until the tree is built. Their
# clocks then come ahead of the registers that feed them, and against ideal
# clocks each input took a hold buffer that the tree makes redundant (1,011 of
# them). connect.tcl takes the exception off again.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name == $::top_sram_master"] \
  -filter "direction == input"]
