# Port partition placement

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/2_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer

# Place once for wire length, to give the chains their order
set density 0.68
global_placement -density $density -skip_io

# Stitch scan chains by location: four strips across the partition, each
# running down from the inner edge and back up, so both ends lie near the
# scan pins
set chains {}
set strip_index 0
foreach strip [split_even [scan_flops] $scan_chains x] {
  lassign [split_even $strip 2 x] down up
  set chain [concat [order_serpentine $down y 2.16 1] [order_serpentine $up y 2.16 0]]
  set chain [keep_synchronizers $chain $sync_first_stage]
  stitch_chain $chain [port_net scan_in\[$strip_index\]] port scan_out\[$strip_index\]
  lappend chains $strip_index scan_in\[$strip_index\] scan_out\[$strip_index\] $chain
  incr strip_index
}
write_chains $layout_dir/scan_chains.txt $chains

# Place again, timing driven, with the chains in the netlist
global_placement -density $density -timing_driven -skip_initial_place
estimate_parasitics -placement

# Repair slew, load and fanout, which also gives scan_en its buffer tree
set_max_fanout 24 [current_design]
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# Judge the placement
report_checks -path_delay max -group_path_count 3 -format end
report_tns
report_wns
check_routability -allow_congestion -report_file $layout_dir/3_place_congestion.rpt
report_stage 3_place
save_stage 3_place

