# Top global and detailed routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_pads.tcl

# Route signals on M2 to M7 and clocks from M4 up. Over the partitions only
# M7 is free, and the partitions' abstracts block the rest.
open_routed_stage 4_cts
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# Route globally
global_route -congestion_report_file $layout_dir/5_global_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair timing on global-route wires, and route again what the repair
# changed. repair_design is left out here: on these wires it took 7,635 nets
# for long wires and inserted 38,295 buffers, which overflowed the routing.
# Hold repair is capped, so that a path that no buffer count can mend stops
# it instead of filling the channels. The message with which it stops at the
# cap comes from the environment, and any other error ends the run.
global_route -start_incremental
foreach partition [concat $long_arm $short_arm] {
  rebalance_partition_pins $partition BUFx2_ASAP7_75t_SL 18.0 route
}
repair_timing -setup -setup_margin 5
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  if {![string match "*$::env(HOLD_CAP_MESSAGE)*" $message]} {
    error $message
  }
  puts "route: hold repair stopped at its buffer cap: $message"
}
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
