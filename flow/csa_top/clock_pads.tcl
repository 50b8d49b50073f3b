# Top clock pin pads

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


# Balance each partition's clock pins on the routes, at global route and
# again on the extracted wires of the ECO. The routed tree reaches the pins up
# to 30 ps apart from the placement estimate, and pads that went in at global
# route can overshoot where the estimate put a partition's other clock late:
# in run F19 u_port0's half_clk and quarter_clk pins had two pads each for a
# core_clk that detailed routing took 49 ps earlier, which put u_port0 40 ps
# behind the other partitions. The pins are brought to the lowest arrival that
# they can all reach, by taking out pads of an earlier call or putting in new
# ones. The pads go in at once, at the step that the clock stage measured,
# since the wires of new pads are routed only later. The nets of removed pads
# are kept in unpadded_nets, so that the ECO routes them again.
proc pin_pads {partition clock} {
  set pads {}
  set pin [get_pins $partition/$clock]
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match "${clock}_route_pad*" [get_full_name $cell]]} {
      return $pads
    }
    lappend pads [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc rebalance_partition_pins {partition buffer step stage} {
  set clocks {core_clk half_clk quarter_clk}
  set arrivals [lmap clock $clocks {pin_arrival [get_pins $partition/$clock] $clock}]
  set floors [lmap clock $clocks latency $arrivals {expr {$latency - [llength [pin_pads $partition $clock]] * $step}}]
  set target [tcl::mathfunc::max {*}$floors]
  set report {}
  foreach clock $clocks latency $arrivals {
    set change [expr {int(round(($target - $latency) / $step))}]
    for {set pad 0} {$pad < -$change} {incr pad} {
      set name [lindex [pin_pads $partition $clock] 0]
      unset_dont_touch [get_cells $name]
      remove_buffers $name
    }
    if {$change < 0} {
      lappend ::unpadded_nets [get_full_name [get_nets -of_objects [get_pins $partition/$clock]]]
    }
    for {set pad 0} {$pad < $change} {incr pad} {
      set_dont_touch [insert_buffer -load_pins $partition/$clock -buffer_cell $buffer -buffer_name ${clock}_route_pad]
    }
    lappend report [format "%s %.1f ps (%+d pads)" $clock $latency $change]
  }
  puts [format "%s: %s pins at %s, brought to %.1f ps" $stage $partition [join $report {, }] $target]
}
