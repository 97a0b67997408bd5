include = "signoff/pda_top.limits.toml"
design = "designs/pda_top.json"

# The tile's views come from its own flow, and -D points them elsewhere while it is built.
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
lib = { slow = "$tile_views/pda_tile_slow.lib", typical = "$tile_views/pda_tile_typical.lib", fast = "$tile_views/pda_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pda_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pda_top.shift.sdc"]

# Scan ports in functional mode are timed like the streams, though only shift uses them.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# In shift mode the functional budgets stand, and the chains get 40% of the 10 ns shift period.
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
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_out[32]", "scan_out[33]", "scan_out[34]"]
stage = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops at the floorplan and stitches chains 32 to 34 after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req$*", "u_regs.ack$*"]
reason = "the APB request into clk and its acknowledge back into pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr*", "u_apb.req_wdata*", "u_apb.req_write*", "u_regs.ack_rdata*", "u_regs.ack_error*"]
reason = "held request and response data, taken only after the request or the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each entering every domain it reaches through a two-stage synchronizer"

# The resets are asynchronous and bounded by a maximum delay. Their input delay
# is only a nominal arrival at their own clock.
[[timing.port]]
name = ["rst_n", "presetn"]
input_ns = [0.0, 0.0]

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[37]", "m_axis_tdata[38]", "m_axis_tdata[39]", "m_axis_tdata[40]", "m_axis_tdata[41]", "m_axis_tdata[42]", "m_axis_tdata[43]"]
reason = "bits 43:37 of every m_axis beat are 0 (interface, Segment stream)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB slave ignores the byte lanes and the data bits above its widest register"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "bits 15:12 of each 16-bit sample are ignored (interface, Chunk stream)"
