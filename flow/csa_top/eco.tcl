# Top ECO on the routed layout

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_pads.tcl
open_routed_stage 5_route

# Read the routed wires, extracted in a session of their own
read_spef $layout_dir/5_route.spef

# Note each cell's master and place
proc cell_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation]"
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# Clock nets whose routes run more than a limit in um beyond their pins' box
proc clock_detours {limit} {
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    if {$length - $box > $limit} {
      lappend detours [list $net $box $length]
    }
  }
  return $detours
}

# Route a list of nets again, from global routing on
# A net whose loads are joined again gets a new guide from global routing,
# which otherwise keeps the old one.
proc route_nets_again {nets drc_report rejoin} {
  global layout_dir min_layer max_layer
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {!$rejoin} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
      }
    }
  }
  global_route -end_incremental
  check_placement
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $layout_dir/$drc_report -droute_end_iter 64 -verbose 1
}

# Route again the clock nets that detailed routing took far round
# A net with many pins runs some tens of um beyond its box on a Steiner tree,
# so only a net more than 100 um beyond it counts as taken round.
# In run F17 the router took the quarter_clk leaf nets of u_port0 and u_port2,
# each 28 um along the crowded channel above the partitions to one pad, 209
# and 231 um round over the SRAM row. That put those partitions about 45 ps
# behind the others, and quarter_clk's skew at 102.1 ps in flat timing. A net
# with one load goes back without its double-spacing rule, so that it fits
# the channel's free tracks. Its load is joined again, so that global routing
# gives it a new guide. The wires are extracted again before the pads.
set detours [clock_detours 100]
if {[llength $detours]} {
  set nets {}
  foreach detour $detours {
    lassign $detour net box length
    if {[llength [$net getITerms]] == 2} {
      $net setNonDefaultRule NULL
    }
    puts [format "eco: clock net %s routed %.1f um for a %.1f um box, routed again" [$net getName] $length $box]
    lappend nets $net
  }
  route_nets_again $nets 5_eco_detour_drc.rpt 1
  foreach detour $detours {
    set net [lindex $detour 0]
    puts [format "eco: clock net %s now routed %.1f um" [$net getName] [expr {[[$net getWire] getLength] / 1000.0}]]
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/5_eco_detour.spef
  read_spef $layout_dir/5_eco_detour.spef
}
puts "eco: [llength [clock_detours 100]] clock nets routed more than 100 um round"
set before [cell_states]

# Balance each partition's clock pins again on the extracted wires
# The pads at global route rest on estimated wires, which left a partition's
# three clocks up to 24 ps apart at its pins after detailed routing.
set unpadded_nets {}
foreach partition [concat $long_arm $short_arm] {
  rebalance_partition_pins $partition BUFx2_ASAP7_75t_SL 18.0 eco
}

# List the nets with a pin or port over the slew limit, kept 40 ps below
# the constraints'. Routed nets run longer than the placement estimate, and
# a few of them reach their loads over the limit. The partitions' views give
# some pins a lower limit, such as 309.2 ps at u_port2/scan_en.
# The test inputs are freed for the check, since the constraints hold them
# constant and a constant net gets no slew: in run F14 the ECO left
# u_port2/scan_en unseen at 312.6 ps.
set test_inputs 0
proc slow_nets {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set_case_analysis $::test_inputs [get_ports {test_mode scan_en}]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports $name]
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}
set slew_aim 280
set_max_transition $slew_aim [current_design]

# Pick the next stronger cell of the same kind and threshold voltage
proc stronger_cell {cell} {
  set name [get_name $cell]
  regexp {_([A-Z]+)$} $name -> flavour
  set area [get_property $cell area]
  set best ""
  foreach other [sta::find_equiv_cells $cell] {
    set other_name [get_name $other]
    if {![string match "*_$flavour" $other_name] || [get_property $other dont_use]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < [get_property $best area])} {
      set best $other
    }
  }
  return $best
}

# Size up each slow net's driver, up to three steps
set resized {}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach net [slow_nets] {
    foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {![get_property $inst is_macro] && ![[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        lappend drivers $name
      }
    }
  }
  set drivers [lsort -unique $drivers]
  if {![llength $drivers]} {
    break
  }
  set sized 0
  foreach name $drivers {
    set cell [stronger_cell [get_lib_cells -of_objects [get_cells $name]]]
    if {$cell ne ""} {
      replace_cell [get_cells $name] $cell
      lappend resized $name
      incr sized
    }
  }
  puts "eco: round $round sized up $sized of [llength $drivers] drivers"
}
set resized [lsort -unique $resized]
puts "eco: [llength $resized] cells sized up, [llength [slow_nets]] nets still over $slew_aim ps"

# Buffer each net that still has a pin over, halfway between its driver and
# its loads. A stronger driver cannot mend a long wire: run F3 left nets of
# 180 and 300 um at 343 and 346 ps at SS, driven by cells already at their
# largest size.
proc buffer_slow_nets {} {
  set buffered 0
  foreach name [slow_nets] {
    lassign [halfway_point [sta::sta_to_db_net [get_nets $name]]] x y
    insert_buffer -net $name -buffer_cell BUFx6f_ASAP7_75t_R -location [list $x $y] -buffer_name slew_buffer
    incr buffered
  }
  puts "eco: $buffered nets buffered halfway for slew"
  return $buffered
}
buffer_slow_nets

# Repair functional hold, which the pads take from paths into the partitions
# The margin covers the CHI inputs' reference register. Their input delays
# count from the core_clk register nearest the mean clock arrival, and the
# router's timer and sign-off's timer pick different registers: in run F9
# the router's sat 8.5 ps later at FF than sign-off's, so that the ECO left
# the CHI inputs of u_port5 at +2.5 ps and sign-off read -4.1 ps. The
# margin took 5,711 hold buffers in run F10, against 2,631 at 2 ps.
if {[catch {repair_timing -hold -hold_margin 14 -max_buffer_percent 6} message]} {
  if {![string match "*$::env(HOLD_CAP_MESSAGE)*" $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer cap: $message"
}

# Repair hold in shift mode on the extracted wires
# Detailed routing moves hold by a few picoseconds, and the route stage
# repairs functional mode alone. Setting the mode drops the functional
# constraints, which the sizing above no longer needs. The margin covers the
# CHI inputs' reference register as above: in run F14 a 2 ps margin left
# chi2_rxdatflit[69] at +2.0 ps here and at -0.004 ps in sign-off at FF.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set test_inputs 1

# Hold the outputs to a later reference in shift mode, for this repair alone
# The port budgets count from the register nearest the mean clock arrival.
# Here the partitions are views, so the mean is the top's own registers'.
# Flat timing counts the partitions' registers too, whose clocks arrive
# later: at FF, rpl_tx_data[318] had 39.8 ps of hold here (trial T15) and
# -0.7 ps in flat timing (run F17). A negative minimum output delay moves
# the outputs' hold check later by as much, so that the margin below holds
# in flat timing as well.
set shift_outputs [get_ports {chi* rpl_* csr_* scan_out*} -filter "direction == output"]
set_output_delay {*}[at_mean_arrival scan_clk] -min -45 $shift_outputs
report_worst_slack -min
repair_timing -hold -hold_margin 6
report_worst_slack -min

# Legalize the new and changed cells alone, and route again every net of a
# new, sized or moved cell
proc route_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route again every net of a new, sized or moved cell
  set nets [dict create]
  set changed 0
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $::unpadded_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name for a removed clock pad"
    }
    dict set nets $name $net
  }
  set ::unpadded_nets {}
  puts "eco: $changed cells new or changed, [dict size $nets] nets routed again"
  route_nets_again [dict values $nets] 5_eco_drc.rpt 0
}
route_changed $before

# Check slew again on the ECO's own wires
# Nets that the ECO routes again can come out longer: in run F5 one went from
# 34.6 to 42.2 fF of wire and reached 336 ps at SS in sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/5_eco_check.spef
read_spef $layout_dir/5_eco_check.spef
set_max_transition $slew_aim [current_design]
set before [cell_states]
if {[buffer_slow_nets] > 0} {
  route_changed $before
}
puts "eco: [llength [clock_detours 100]] clock nets routed more than 100 um round after the ECO"
report_stage 5_eco
save_stage 5_eco
