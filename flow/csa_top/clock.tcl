# Top clock trees and post-tree repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_db $layout_dir/3_place.odb
read_sdc $::env(SDC)
define_func_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Estimate clock wires on M5, as in the partitions
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build a tree for each clock from the outputs of the clock generator's muxes.
# Named alone, the root would get one tree through the muxes that puts the
# dividers at its leaves, half a nanosecond after core_clk leaves the root.
# Each partition's clock pins count with the insertion delay of its own trees,
# which its views give.
set_thread_count 8
# The top's trees run up to 500 um from the notch corner, so they take SLVT
# buffers, which cut the insertion delay and with it the 5% OCV that every
# crossing between the separate trees pays.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_nets {u_clkgen.u_core_mux.clk_out u_clkgen.u_half_mux.clk_out u_clkgen.u_quarter_mux.clk_out reg_clk}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL -max_skew 40 -clk_nets $clock_nets

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Read the mean arrival of a clock's rising edge at the partitions' pins of
# that clock, at the slow corner. Inside the partition the three trees are
# matched, so equal arrivals at these pins mean equal arrivals at its
# registers, and the top's own registers are balanced to those by the tree.
proc pin_arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -scene ss -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc partition_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins u_port*/$clock] {
    set total [expr {$total + [pin_arrival $pin $clock]}]
    incr count
  }
  if {$count != 8} {
    error "$clock reaches $count partitions, not 8"
  }
  return [expr {$total / $count}]
}

# Pad the root of an earlier tree to the latest one, one buffer at a time,
# so that the domains cross with no skew. Each pad goes in ahead of the
# last. The pads are then kept out of repair, which would else undo them.
proc pad_clock_root {clock root_net reference buffer} {
  set target [partition_arrival $reference]
  set pads 0
  set inserted {}
  while {1} {
    set latency [partition_arrival $clock]
    set missing [expr {$target - $latency}]
    if {$pads > 0} {
      set step [expr {($latency - $start) / $pads}]
    } else {
      # Take about one BUFx4 stage at SS until the first pad is measured
      set start $latency
      set step 12.0
    }
    if {$missing < $step / 2.0 || $pads >= 24} {
      break
    }
    lappend inserted [insert_buffer -net $root_net -buffer_cell $buffer -buffer_name ${clock}_pad]
    estimate_parasitics -placement
    incr pads
  }
  foreach pad $inserted {
    set_dont_touch $pad
  }
  puts [format "clock: %s padded by %d buffers to %.1f ps at the partitions, %s at %.1f ps" \
          $clock $pads $latency $reference $target]
}

# Pad the two earlier trees to the latest
set roots {core_clk u_clkgen.u_core_mux.clk_out half_clk u_clkgen.u_half_mux.clk_out
           quarter_clk u_clkgen.u_quarter_mux.clk_out}
set arrivals {}
foreach {clock net} $roots {
  lappend arrivals [list $clock [partition_arrival $clock]]
  puts [format "clock: %s reaches the partitions at %.1f ps" $clock [lindex $arrivals end 1]]
}
set latest [lindex [lsort -real -decreasing -index 1 $arrivals] 0 0]
foreach {clock net} $roots {
  if {$clock ne $latest} {
    pad_clock_root $clock $net $latest BUFx4_ASAP7_75t_R
  }
}

# Pad each partition's earlier clock pins to its latest. The trees are
# balanced over all their sinks, so the three clocks can still reach one
# partition tens of picoseconds apart, and every crossing inside it would
# take that as skew. Each pad goes between the leaf and the pin.
proc pad_partition_pins {partition buffer} {
  set clocks {core_clk half_clk quarter_clk}
  set arrivals [lmap clock $clocks {pin_arrival [get_pins $partition/$clock] $clock}]
  set target [tcl::mathfunc::max {*}$arrivals]
  set report {}
  # Take one BUFx2 pad at SS, about 18 ps, until the first is measured
  foreach clock $clocks latency $arrivals {
    set pin [get_pins $partition/$clock]
    set pads 0
    set step 18.0
    set start $latency
    while {$target - $latency >= $step / 2.0 && $pads < 12} {
      set pad [insert_buffer -load_pins [get_full_name $pin] -buffer_cell $buffer -buffer_name ${clock}_pin_pad]
      set_dont_touch $pad
      estimate_parasitics -placement
      incr pads
      set latency [pin_arrival $pin $clock]
      set step [expr {max(($latency - $start) / $pads, 1.0)}]
    }
    lappend report [format "%s %.1f ps (%d pads)" $clock $latency $pads]
  }
  puts "clock: $partition pins at [join $report {, }]"
}

foreach partition [concat $long_arm $short_arm] {
  pad_partition_pins $partition BUFx2_ASAP7_75t_SL
}
detailed_placement
estimate_parasitics -placement
report_trees

# Repair setup at both corners, then hold with a margin for the extracted wires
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
save_stage 4_cts
