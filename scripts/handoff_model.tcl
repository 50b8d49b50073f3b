# Timing model of the flat top, one mode at one corner

set timing_tag handoff
source [file dirname [info script]]/timing_session.tcl
set_thread_count 3

set model [setting MODEL]
file delete $model
set header {view}
set rows {}
set title "Timing model of $level in mode $mode at $corner"

# Give every port of a clock a clock of its own
# The writer names a clock on several ports by its first port alone and takes
# the others for data inputs, whose slew it sets to its limit on late paths.
split_shared_clocks modelled

# Load both netlists and every partition copy's parasitics
# The constraints come without set_driving_cell, because the model would else
# count the port driver into every arc.
set ::timing_views 1
if {![load_design]} {
  finish_run $title $header $rows
}

# Write the model of this session's one corner
# With several corners loaded, every model would get the slow clock-to-output.
set library [file rootname [file tail $model]]
write_timing_model -library_name $library -cell_name $level $model
if {![file exists $model]} {
  timing_fail "no model was written to $model"
  finish_run $title $header $rows
}
timing_note "model: $model"
lappend rows [list $model]

# Find the forwarded clocks that the model gives no arc
# The writer leaves out an output whose clock is generated behind a register,
# as eib_clk is behind the quarter_clk divider in functional mode.
set stream [open $model]
set text [read $stream]
close $stream
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
    }
  }
  return {}
}
set outputs [lmap port [get_ports * -filter "direction == output"] { get_full_name $port }]
set forwarded {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ni $outputs} {
      continue
    }
    set span [pin_group $text $name]
    if {![llength $span]} {
      timing_fail "the model has no pin $name"
      continue
    }
    if {[string first "timing()" [string range $text {*}$span]] < 0} {
      lappend forwarded $clock $source
    }
  }
}

# Add a rising_edge arc from the root clock's port to each of them
# The arcs are measured in this session with the derates taken off, since the
# writer keeps its delays underated, from the pin's own capacitance up to its
# limit. The division goes into a generated_clock group of the cell.
if {[llength $forwarded]} {
  unset_timing_derate
}
set templates {}
set cell_groups {}
set pin_groups [dict create]
foreach {clock source} $forwarded {
  set clock_name [get_name $clock]
  set name [get_full_name $source]

  # Find the root clock, the one plain clock in the fan-in of the source
  set arriving {}
  foreach pin [get_fanin -to $source -flat] {
    lappend arriving {*}[lmap other [get_property $pin clocks] { get_name $other }]
  }
  set roots [lmap other [lsort -unique $arriving] {
    expr {[get_property [get_clocks $other] is_generated] ? [continue] : $other}
  }]
  if {[llength $roots] != 1} {
    timing_fail "forwarded clock $clock_name has [llength $roots] root clocks: [join $roots { }]"
    continue
  }
  set root [get_clocks [lindex $roots 0]]
  set root_port [get_full_name [lindex [get_property $root sources] 0]]
  set ratio [expr {[get_property $clock period] / [get_property $root period]}]
  if {abs($ratio - round($ratio)) > 1e-6 || [lindex [$clock waveform] 0] != 0} {
    timing_fail "forwarded clock $clock_name is no whole division of [get_name $root] with its rise at 0"
    continue
  }
  set ratio [expr {round($ratio)}]
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

  # Take the load points from the model's pin
  set span [pin_group $text $name]
  set group [string range $text {*}$span]
  if {![regexp {\n\s*capacitance : ([0-9.]+);} $group -> own]
      || ![regexp {max_capacitance : ([0-9.]+);} $group -> limit]} {
    timing_fail "model pin $name has no capacitance or max_capacitance"
    continue
  }
  set loads [list $own]
  foreach load {1.44 2.88 5.76 11.52 23.04 46.08} {
    if {$load > $own && $load < $limit} {
      lappend loads $load
    }
  }
  lappend loads $limit

  # Measure the edges at each load
  set tables [dict create]
  foreach load $loads {
    set_load [expr {$load - $own}] $source
    with_output_to_variable arrival { report_arrival -digits 3 $source }
    set rise [regexp -inline -line "^\\($clock_name \\^\\) r (\\S+):(\\S+) f" $arrival]
    set fall [regexp -inline -line "^\\($clock_name v\\) r \\S+ f (\\S+):(\\S+)\$" $arrival]
    if {[llength $rise] != 3 || [llength $fall] != 3
        || ![string is double -strict [lindex $rise 1]] || ![string is double -strict [lindex $fall 1]]} {
      timing_fail "arrival report of $name not understood at $load fF"
      break
    }
    dict lappend tables "early cell_rise" [lindex $rise 1]
    dict lappend tables "late cell_rise" [lindex $rise 2]
    dict lappend tables "early cell_fall" [expr {[lindex $fall 1] - $fall_edge}]
    dict lappend tables "late cell_fall" [expr {[lindex $fall 2] - $fall_edge}]
    foreach side {early late} limit_side {min max} {
      dict lappend tables "$side rise_transition" [get_property $source actual_rise_transition_$limit_side]
      dict lappend tables "$side fall_transition" [get_property $source actual_fall_transition_$limit_side]
    }
  }
  if {[llength [dict get $tables "late cell_rise"]] != [llength $loads]} {
    continue
  }

  # Write the groups
  set template handoff_forwarded_$name
  append templates "  lu_table_template($template) \{\n    variable_1 : total_output_net_capacitance;\n"
  append templates "    index_1(\"[join [lmap load $loads { format %g $load }] ,]\");\n  \}\n"
  append cell_groups "    generated_clock($clock_name) \{\n      clock_pin : \"$name\";\n"
  append cell_groups "      master_pin : \"$root_port\";\n      divided_by : $ratio;\n    \}\n"
  set groups "      /* Added after the writer, which gives no arc to a clock generated behind a register.\n"
  append groups "         Measured in the model's session with the derates taken off. */\n"
  foreach side {late early} {
    append groups "      timing() \{\n        related_pin : \"$root_port\";\n        timing_type : rising_edge;\n"
    if {$side eq "early"} {
      append groups "        sdf_cond : \"1'b1\";\n"
    }
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      set values [lmap value [dict get $tables "$side $table"] { format %.2f $value }]
      append groups "        $table\($template\) \{\n values(\"[join $values ,]\");\n        \}\n"
    }
    append groups "      \}\n"
  }
  dict set pin_groups $name $groups
  timing_note "forwarded clock $clock_name on $name: rising_edge arcs from $root_port added, divided by $ratio,\
    late rise [format %.1f [lindex [dict get $tables "late cell_rise"] 0]] ps at no load"
  lappend rows [list "$name arcs added"]
}

# Put the additions into the model and read it back
if {[dict size $pin_groups]} {
  dict for {name groups} $pin_groups {
    lassign [pin_group $text $name] start end
    set line [expr {[string last "\n" $text $end] + 1}]
    set text [string range $text 0 $line-1]$groups[string range $text $line end]
  }
  set cell_at [string first "  cell (\"$level\") \{\n" $text]
  if {$cell_at < 0} {
    timing_fail "model has no cell $level"
  } else {
    set cell_end [expr {[string first "\n" $text $cell_at] + 1}]
    set text [string range $text 0 $cell_at-1]$templates\n[string range $text $cell_at $cell_end-1]$cell_groups[string range $text $cell_end end]
  }
  set stream [open $model.new w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $model.new $model
  if {[catch { read_liberty $model } message]} {
    timing_fail "completed model does not read back: $message"
  }
}
finish_run $title $header $rows
