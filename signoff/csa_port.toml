include = "signoff/csa_port.limits.toml"
design = "designs/csa_port.json"

[files]
synth = "build/csa_port/synth/synth.v"
def = "build/csa_port/layout/final.def"
gds = "build/csa_port/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/csa_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csa_port_shift.sdc"]

# Port budgets
# The CHI budgets are the top's (0.5 ns in, 0.56 ns out) plus 0.06 ns for the top's port
# buffer and wire; the spine, configuration and resets give each side half of their
# clock's period.
[[timing.port]]
name = "chi_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "spn_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "half_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "quarter_rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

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

# SRAMs of the top, which the top's testbench runs around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after the floorplan; scan_out is tied low in the RTL"
