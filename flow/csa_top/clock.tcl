# Top clock trees and post-tree repair

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_pads.tcl
read_db $layout_dir/3_place.odb
read_sdc $::env(SDC)
define_func_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Estimate clock wires on M5, as in the partitions
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the clock generator's cells to SLVT
# Every register's insertion delay passes the root mux, and each divided
# clock a divider and a bypass mux as well.
set swapped {}
set roots [get_pins {u_clkgen.u_core_mux.u_mux/Y u_clkgen.u_half_mux.u_mux/Y u_clkgen.u_quarter_mux.u_mux/Y}]
foreach cell [get_fanin -to $roots -flat -only_cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name {_SL} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    lappend swapped "[$inst getName] $twin"
  }
}
puts "clock: [llength $swapped] clock generator cells taken to SLVT: [join $swapped {, }]"

# Drive the root clock from a strong buffer halfway to its loads
# The root mux stands by the clock ports, about 100 um from the dividers and
# the core_clk mux. Driven by the mux alone, the dividers' clock pins had
# 113 ps of slew at TT in run F3, against the 60 ps limit, and a buffer
# beside the mux still left them 62 ps at SS at the end of the wire.
set root_net [[[[ord::get_db_block] findInst u_clkgen.u_root_mux.u_mux] findITerm Y] getNet]
lassign [halfway_point $root_net] root_x root_y loads
set root_drive [insert_buffer -net [$root_net getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
                  -buffer_name root_drive -location [list $root_x $root_y]]
set_dont_touch $root_drive
detailed_placement
estimate_parasitics -placement
puts [format "clock: root clock driven by a BUFx12f at (%.1f, %.1f) for %d loads" $root_x $root_y $loads]

# Build a tree for each clock from the outputs of the clock generator's muxes
# and of the reg_clk mux. Named alone, the root would get one tree through the
# muxes that puts the dividers at its leaves, half a nanosecond after core_clk
# leaves the root. Each partition's clock pins count with the insertion delay
# of its own trees, which its views give.
set_thread_count 8

# The top's trees run up to 500 um from the notch corner, so they take SLVT
# buffers, which cut the insertion delay and with it the 5% OCV that every
# crossing between the separate trees pays.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set reg_net [[[[ord::get_db_block] findInst u_reg_mux.u_mux] findITerm Y] getNet]
set clock_nets [list u_clkgen.u_core_mux.clk_out u_clkgen.u_half_mux.clk_out u_clkgen.u_quarter_mux.clk_out [$reg_net getName]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL -max_skew 40 -clk_nets $clock_nets

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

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
  return $pads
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
set root_pads {}
foreach {clock net} $roots {
  if {$clock ne $latest} {
    dict set root_pads $clock [pad_clock_root $clock $net $latest BUFx4_ASAP7_75t_R]
  } else {
    dict set root_pads $clock 0
  }
}

# Pad the bypass muxes' root inputs as the core_clk root is padded
# In shift mode the bypass muxes pass the root clock on without the divider,
# so half_clk and quarter_clk would reach the registers ahead of core_clk by
# the core_clk root pads. The pads on this leg act in shift mode only.
set bypass_pads [expr {[dict get $root_pads core_clk] - [dict get $root_pads half_clk]}]
set bypass_pins {u_clkgen.u_half_mux.u_mux/B1 u_clkgen.u_quarter_mux.u_mux/B1}
for {set pad 0} {$pad < $bypass_pads} {incr pad} {
  set_dont_touch [insert_buffer -load_pins $bypass_pins -buffer_cell BUFx4_ASAP7_75t_R -buffer_name bypass_pad]
}
puts "clock: bypass legs padded by $bypass_pads buffers"

# Pad each partition's earlier clock pins to its latest
foreach partition [concat $long_arm $short_arm] {
  pad_partition_pins $partition BUFx2_ASAP7_75t_SL
}

# Sort the register port's clock pins by their clock
proc clock_pins {clock pattern} {
  set pins {}
  foreach pin [get_pins $pattern] {
    sta::redirect_string_begin
    report_arrival -scene ss -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r" $text]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "no register of $clock has a clock pin like $pattern"
  }
  return $pins
}
set reg_pins [clock_pins reg_clk u_regport*/CLK]
set quarter_pins [clock_pins quarter_clk u_regport*/CLK]

# Read the mean arrival of a clock's rising edge at some clock pins, at the slow corner
proc register_arrival {clock pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -scene ss -digits 3 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count != [llength $pins]} {
    error "$clock reaches $count of [llength $pins] clock pins"
  }
  return [expr {$total / $count}]
}

# Pad the reg_clk tree's root to the register port's quarter_clk registers
# The short reg_clk tree would else clock its registers about 300 ps ahead of
# their chain neighbours on the other trees, and the scan links between them
# are timed in functional mode too. Each pad goes in between the mux and the last.
set target [register_arrival quarter_clk $quarter_pins]
set latency [register_arrival reg_clk $reg_pins]
set start $latency
set step 30.0
set pads 0
while {$target - $latency >= $step / 2.0 && $pads < 24} {
  set reg_net [[[[ord::get_db_block] findInst u_reg_mux.u_mux] findITerm Y] getNet]
  set_dont_touch [insert_buffer -net [$reg_net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name reg_clk_pad]
  estimate_parasitics -placement
  incr pads
  set latency [register_arrival reg_clk $reg_pins]
  set step [expr {max(($latency - $start) / $pads, 1.0)}]
}
puts [format "clock: reg_clk padded by %d buffers from %.1f to %.1f ps at the register port, quarter_clk at %.1f ps" \
        $pads $start $latency $target]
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

# Trim the reg_clk mux's scan_clk leg in shift mode
# The root pads match the trees as reg_clk enters at its own pin, far from the
# mux. In shift mode scan_clk enters beside the mux, and the quarter_clk tree
# passes its bypass mux instead of the divider, so the two trees meet apart at
# the register port. The pads on this leg act in shift mode only.
set_mode shift
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
set target [register_arrival scan_clk $quarter_pins]
set latency [register_arrival scan_clk $reg_pins]
set start $latency
set step 30.0
set pads 0
while {$target - $latency >= $step / 2.0 && $pads < 24} {
  set_dont_touch [insert_buffer -load_pins u_reg_mux.u_mux/B1 -buffer_cell BUFx4_ASAP7_75t_R -buffer_name reg_scan_pad]
  estimate_parasitics -placement
  incr pads
  set latency [register_arrival scan_clk $reg_pins]
  set step [expr {max(($latency - $start) / $pads, 1.0)}]
}
puts [format "clock: scan_clk leg of the reg_clk mux padded by %d buffers from %.1f to %.1f ps at the register port, quarter_clk registers at %.1f ps" \
        $pads $start $latency $target]
detailed_placement

# Repair hold in shift mode
# The chains' links between the register port's reg_clk and quarter_clk
# registers cross two trees from the one scan_clk port, whose buffers scale
# apart between the corners.
repair_shift_hold 8
save_stage 4_cts
