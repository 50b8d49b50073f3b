include = "signoff/csa_port.limits.toml"
design = "designs/csa_port.json"

# The three clocks come from one root at the top with rising edges aligned;
# every crossing between them is a plain synchronous path timed in one core_clk
# period, which the timing checks judge
related_clocks = [["core_clk", "half_clk"], ["core_clk", "quarter_clk"], ["half_clk", "quarter_clk"]]

# The build folder, which a full rebuild moves
[vars]
build = "build"

[files]
synth = "$build/csa_port/synth/synth.v"
def = "$build/csa_port/layout/final.def"
gds = "$build/csa_port/layout/final.gds"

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

# Inputs that the partition reads nothing from
[[allow]]
what = "unread_input"
names = [
  "chi_rxreqflit[0]", "chi_rxreqflit[1]", "chi_rxreqflit[2]", "chi_rxreqflit[3]", "chi_rxreqflit[4]", "chi_rxreqflit[5]", "chi_rxreqflit[6]", "chi_rxreqflit[7]",
  "chi_rxreqflit[8]", "chi_rxreqflit[9]", "chi_rxreqflit[10]", "chi_rxreqflit[26]", "chi_rxreqflit[27]", "chi_rxreqflit[28]", "chi_rxreqflit[29]", "chi_rxreqflit[30]",
  "chi_rxreqflit[31]", "chi_rxreqflit[32]", "chi_rxreqflit[33]", "chi_rxreqflit[34]", "chi_rxreqflit[35]", "chi_rxreqflit[36]", "chi_rxreqflit[37]", "chi_rxreqflit[38]",
  "chi_rxreqflit[39]", "chi_rxreqflit[40]", "chi_rxreqflit[100]", "chi_rxreqflit[102]", "chi_rxreqflit[103]", "chi_rxreqflit[104]", "chi_rxreqflit[105]", "chi_rxreqflit[106]",
  "chi_rxreqflit[107]", "chi_rxreqflit[112]", "chi_rxreqflit[113]", "chi_rxreqflit[114]", "chi_rxreqflit[115]", "chi_rxreqflit[116]", "chi_rxreqflit[117]", "chi_rxreqflit[120]",
  "chi_rxreqflit[121]", "chi_rxreqflit[122]", "chi_rxreqflit[123]", "chi_rxreqflit[124]", "chi_rxreqflit[125]", "chi_rxreqflit[126]", "chi_rxreqflit[127]"
]
reason = "REQ fields that end at the adapter: QoS and TgtID (0 to 10), ReturnNID and ReturnTxnID (26 to 40), LikelyShared (100), Order and PCrdType (102 to 107, the adapter grants PCrdType 0 only), SnpAttr and LPID (112 to 117), TraceTag and RSVDC (120 to 127)"

[[allow]]
what = "unread_input"
names = [
  "chi_rxrspflit[0]", "chi_rxrspflit[1]", "chi_rxrspflit[2]", "chi_rxrspflit[3]", "chi_rxrspflit[4]", "chi_rxrspflit[5]", "chi_rxrspflit[6]", "chi_rxrspflit[7]",
  "chi_rxrspflit[8]", "chi_rxrspflit[9]", "chi_rxrspflit[10]", "chi_rxrspflit[36]", "chi_rxrspflit[37]", "chi_rxrspflit[38]", "chi_rxrspflit[39]", "chi_rxrspflit[40]",
  "chi_rxrspflit[41]", "chi_rxrspflit[42]", "chi_rxrspflit[43]", "chi_rxrspflit[44]", "chi_rxrspflit[45]", "chi_rxrspflit[46]", "chi_rxrspflit[47]", "chi_rxrspflit[48]",
  "chi_rxrspflit[49]", "chi_rxrspflit[50]", "chi_rxrspflit[51]", "chi_rxrspflit[52]", "chi_rxrspflit[53]", "chi_rxrspflit[54]", "chi_rxrspflit[55]", "chi_rxrspflit[56]",
  "chi_rxrspflit[57]", "chi_rxrspflit[58]", "chi_rxrspflit[59]", "chi_rxrspflit[60]", "chi_rxrspflit[61]", "chi_rxrspflit[62]", "chi_rxrspflit[63]"
]
reason = "RSP fields that the adapter does not use: QoS and TgtID (0 to 10), and FwdState, DBID, PCrdType, TraceTag and the reserved bits (36 to 63); a CompAck names its line by TxnID"

[[allow]]
what = "unread_input"
names = [
  "chi_rxdatflit[0]", "chi_rxdatflit[1]", "chi_rxdatflit[2]", "chi_rxdatflit[3]", "chi_rxdatflit[4]", "chi_rxdatflit[5]", "chi_rxdatflit[6]", "chi_rxdatflit[7]",
  "chi_rxdatflit[8]", "chi_rxdatflit[9]", "chi_rxdatflit[10]", "chi_rxdatflit[26]", "chi_rxdatflit[27]", "chi_rxdatflit[28]", "chi_rxdatflit[29]", "chi_rxdatflit[30]",
  "chi_rxdatflit[31]", "chi_rxdatflit[32]", "chi_rxdatflit[33]", "chi_rxdatflit[34]", "chi_rxdatflit[35]", "chi_rxdatflit[36]", "chi_rxdatflit[42]", "chi_rxdatflit[43]",
  "chi_rxdatflit[44]", "chi_rxdatflit[45]", "chi_rxdatflit[46]", "chi_rxdatflit[47]", "chi_rxdatflit[48]", "chi_rxdatflit[49]", "chi_rxdatflit[50]", "chi_rxdatflit[51]",
  "chi_rxdatflit[52]", "chi_rxdatflit[53]", "chi_rxdatflit[54]", "chi_rxdatflit[55]", "chi_rxdatflit[57]", "chi_rxdatflit[58]", "chi_rxdatflit[59]", "chi_rxdatflit[60]",
  "chi_rxdatflit[61]", "chi_rxdatflit[62]", "chi_rxdatflit[63]"
]
reason = "DAT fields that the adapter does not use: QoS and TgtID (0 to 10), HomeNID and Opcode (26 to 36, data is matched by TxnID alone), DataSource, DBID, CCID and DataID bit 0 (42 to 55, DataID is 0 or 2), TraceTag and the reserved bits (57 to 63)"

[[allow]]
what = "unread_input"
names = [
  "spn_dn_ntf[42]", "spn_dn_ntf[43]", "spn_dn_ntf[44]", "spn_dn_ntf[92]", "spn_dn_ntf[93]", "spn_dn_ntf[94]", "spn_dn_ntf[95]", "spn_dn_ntf[96]",
  "spn_dn_ntf[97]", "spn_dn_ntf[98]", "spn_dn_ntf[99]", "spn_dn_ntf[100]", "spn_dn_ntf[101]", "spn_dn_ntf[102]", "spn_dn_ntf[103]", "spn_dn_ntf[104]",
  "spn_dn_ntf[105]", "spn_dn_ntf[106]", "spn_dn_ntf[107]", "spn_dn_ntf[108]", "spn_dn_ntf[109]", "spn_dn_ntf[110]", "spn_dn_ntf[111]", "spn_dn_ntf[112]",
  "spn_dn_ntf[113]", "spn_dn_ntf[114]", "spn_dn_ntf[115]", "spn_dn_ntf[116]", "spn_dn_ntf[117]", "spn_dn_ntf[118]", "spn_dn_ntf[119]", "spn_dn_ntf[120]",
  "spn_dn_ntf[121]", "spn_dn_ntf[122]", "spn_dn_ntf[123]", "spn_dn_ntf[124]", "spn_dn_ntf[125]", "spn_dn_ntf[126]", "spn_dn_ntf[127]"
]
reason = "notification bits that the partition does not need: address bits 2:0, which a SNP flit does not carry, and the reserved bits and port number (92 to 127), since each partition gets only its own notifications"

[[allow]]
what = "unread_input"
names = [
  "spn_dn_drn_entry[4]"
]
reason = "the top bit of the entry number, which is always 0 with TXN_DEPTH 16"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or test logic of its own; test_mode serves the top's clock muxes and stands at the partition for its scan interface"
