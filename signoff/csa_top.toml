include = ["signoff/csa_top.limits.toml", "signoff/csa_top.bumps.toml"]
design = "design.json"

# The timing audit traces each of the top's 7,000 ports in turn, which takes over
# an hour at func SS
patience = 3

# core_clk, half_clk and quarter_clk leave one root with rising edges aligned,
# and eib_clk is quarter_clk forwarded; their crossings are plain synchronous
# paths timed in one core_clk period
related_clocks = [["core_clk", "half_clk"], ["core_clk", "quarter_clk"], ["half_clk", "quarter_clk"], ["quarter_clk", "eib_clk"]]

# The build folder, which a full rebuild moves, and the routed partition's views.
# An early run before they exist names the placed partition's views with -D.
[vars]
build = "build"
port_views = "$build/csa_port/views"
port_slow = "$port_views/csa_port_ss.lib"
port_typical = "$port_views/csa_port_tt.lib"
port_fast = "$port_views/csa_port_ff.lib"

[files]
synth = "$build/csa_top/synth/synth.v"
def = "$build/csa_top/layout/final.def"
gds = "$build/csa_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/csa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csa_top_shift.sdc"]

# Port budgets beyond the specification's
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Scan ports in functional mode, read by nothing
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Shift mode: every port within a fifth of the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMs, with models of our own: the kit ships only a stub for the 64x256 and a model
# that ORs writes for the 256x128
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Port partition, hardened once and placed eight times
[[macro]]
name = "csa_port"
lef = "$port_views/csa_port.lef"
gds = "$build/csa_port/layout/final.gds"
report = "$build/signoff/csa_port/report.json"
lib = { slow = "$port_slow", typical = "$port_typical", fast = "$port_fast" }

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.host_req*", "u_regport.ack_level*"]
modes = ["func"]
reason = "four-phase handshake between reg_clk and quarter_clk: the request and the acknowledge each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.host_write*", "u_regport.host_addr*", "u_regport.host_wdata*", "u_regport.rdata_hold*"]
modes = ["func"]
reason = "the command is held from the request until the acknowledge, and the read data from the acknowledge until the next request; each side loads them only after the synchronized handshake"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan; the RTL only joins the partitions' chains"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram_256x128 = 6.0 }
