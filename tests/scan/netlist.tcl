# Netlist of a placed level

read_db $::env(SCAN_DATABASE)

# Write the netlist without taps, which have no function
write_verilog -remove_cells {TAPCELL*} $::env(SCAN_NETLIST)
