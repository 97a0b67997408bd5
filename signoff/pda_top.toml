include = "signoff/pda_top.limits.toml"
design = "designs/pda_top.json"

# The tile's views from its own flow; -D points them elsewhere while it is built.
[vars]
tile_views = "build/pda_tile/abstract"
tile_gds = "build/pda_tile/final/pda_tile.gds"

[files]
synth = "build/pda_top/synth/pda_top.v"
odb = "build/pda_top/final/pda_top.odb"
gds = "build/pda_top/final/pda_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "pda_tile"
lef = "$tile_views/pda_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/pda_tile_slow.lib", fast = "$tile_views/pda_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pda_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pda_top.shift.sdc"]

# Scan ports in functional mode: timed like the streams, though only shift uses them.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Shift mode: the functional budgets stand, and the chains get 40% of the 10 ns shift period.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_out[32]", "scan_out[33]"]
stage = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops at the floorplan and stitches chains 32 and 33 after placement"
