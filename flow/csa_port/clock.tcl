# Port partition clock tree and post-tree repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $layout_dir/3_place.odb
read_sdc $::env(SDC)
define_func_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Give every signal port a buffer of its own, where synthesis left a port
# on a gate or on a net with other loads. Clock ports get the tree's root.
set port_buffer BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk half_clk quarter_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUFx* [$first getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer
  }
  incr port_buffers
}
puts "ports: $port_buffers buffers added"
estimate_parasitics -placement
repair_design
detailed_placement

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock value (51 ohm/um) would more than double the tree's wire delay.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the three trees from full-drive SLVT buffers. The partition's tree
# is part of every register's insertion delay at the top, where core_clk has
# 595 ps from its port. The skew bound keeps the builder from spending skew
# on data paths, and leaves part of the 60 ps target for routing and extraction.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL -max_skew 40

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Read the mean arrival of a clock at its registers, at the slow corner
proc mean_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -scenes ss -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no latency reported for $clock"
}

# Pad the roots of the divided clocks to the core_clk tree's insertion
# delay, one buffer at a time, so that crossings between the domains see
# no skew. The pads are kept out of repair, which would else undo them.
proc pad_clock_root {clock reference buffer} {
  set target [mean_latency $reference]
  set pads 0
  while {1} {
    set latency [mean_latency $clock]
    set missing [expr {$target - $latency}]
    if {$pads > 0} {
      set step [expr {($latency - $start) / $pads}]
    } else {
      # Take about one BUFx4 stage at SS until the first pad is measured
      set start $latency
      set step 12.0
    }
    if {$missing < $step / 2.0 || $pads >= 12} {
      break
    }
    set pad [insert_buffer -net [get_name [get_nets -of_objects [get_ports $clock]]] \
               -buffer_cell $buffer -buffer_name ${clock}_pad]
    set_dont_touch $pad
    estimate_parasitics -placement
    incr pads
  }
  puts [format "clock: %s padded by %d buffers to %.1f ps, %s at %.1f ps" \
          $clock $pads $latency $reference $target]
}

pad_clock_root half_clk core_clk BUFx4_ASAP7_75t_R
pad_clock_root quarter_clk core_clk BUFx4_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement

# Report the trees
report_trees

# Repair setup at both corners, then hold with a margin for the extracted
# wires and for flat timing at the top, which reads hold a few ps worse
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
estimate_parasitics -placement

# Judge the repaired tree
report_scenes
report_stage 4_cts

# Repair hold in shift mode
# Shift mode gives the ports other budgets, so that inputs which meet hold
# in functional mode can miss it there. The top's three trees reach the
# clock ports apart in this mode as in the functional one, so the paths
# between the ports' domains get the same 48 ps as functional crossings.
repair_shift_hold 8 48
save_stage 4_cts
