# Port partition global and detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_func_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Route signals on M2 to M6 and clocks from M4 up. M6 is the partition's
# top layer, so the top can run M7 over it.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Route globally
global_route -congestion_report_file $layout_dir/5_global_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route wires, and route again what the repair changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Repair slew again, 15% inside the limit, with scan_en and test_mode free.
# Repair passes by nets held constant, and a scan_en net of the retry queue
# reached 346 ps against the 320 ps limit after detailed routing.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/5_global_congestion.rpt
check_placement
estimate_parasitics -global_routing
report_scenes
report_trees
report_stage 5_global
save_stage 5_global

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $layout_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
report_stage 5_route
save_stage 5_route
