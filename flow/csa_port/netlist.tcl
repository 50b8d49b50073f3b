# Port partition: netlist of the placed design

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/3_place.odb

# Write the netlist without taps, which have no function
write_verilog -remove_cells {TAPCELL*} $layout_dir/3_place.v
