# Timing session of one level at one corner

set_thread_count 4
set timing_started [clock milliseconds]
set timing_failures 0
set timing_notes {}

# Read a setting from the environment
proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne {}} {
    return $default
  }
  error "$name is not set"
}

set level [setting LEVEL]
set corner [string toupper [setting CORNER]]
set mode [setting MODE func]
set sdc_file [setting SDC]
set layout_dir [setting LAYOUT_DIR]
set report [setting REPORT]
file mkdir [file dirname $report]

# Remove the last run's table, so that a session that stops leaves none
file delete $report

if {$level ni {csa_port csa_top}} {
  error "LEVEL must be csa_port or csa_top, not $level"
}
if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}

# Count a failure, and keep it for the table
# A caller that counts the failure with its row passes count 0.
proc timing_fail {message {count 1}} {
  puts "$::timing_tag: FAIL $message"
  lappend ::timing_notes "FAIL $message"
  incr ::timing_failures $count
}

proc timing_note {message} {
  puts "$::timing_tag: $message"
  lappend ::timing_notes $message
}

# Write the table with aligned columns, then the notes
proc write_table {title header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set stream [open $::report w]
  puts $stream $title
  puts $stream ""
  if {![llength $rows]} {
    set header {}
    puts $stream "nothing measured"
  }
  foreach row [expr {[llength $rows] ? [linsert $rows 0 $header] : {}}] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    puts $stream [string trimright [join $cells "  "]]
  }
  if {[llength $::timing_notes]} {
    puts $stream ""
    foreach note $::timing_notes {
      puts $stream $note
    }
  }
  close $stream
}

# Close the run: note its time, write the table and exit 1 on any failure
proc finish_run {title header rows} {
  set seconds [expr {([clock milliseconds] - $::timing_started) / 1000.0}]
  timing_note [format "wall time %.0f s for %s %s %s" $seconds $::level $::mode $::corner]
  write_table $title $header $rows
  if {$::timing_failures > 0} {
    puts "$::timing_tag: FAIL ($::timing_failures failed), table in $::report"
    exit 1
  }
  puts "$::timing_tag: PASS, table in $::report"
}

# The extraction of a level at a corner
# The kit has one set of extraction rules, so the final stage writes a single
# final.spef that serves every corner. A final_<corner>.spef, where present,
# takes its place.
proc corner_spef {dir corner} {
  set named $dir/final_[string tolower $corner].spef
  if {[file exists $named]} {
    return $named
  }
  if {[file exists $dir/final.spef]} {
    return $dir/final.spef
  }
  timing_fail "no parasitics in $dir: neither final.spef nor [file tail $named] is there"
  return ""
}

# Read the corner's cell libraries, and for the top the SRAMs' typical views
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$::level eq "csa_top"} {
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty $lib_dir/fakeram_256x128.lib
  }
}

# Fail on a net with loads that no SPEF annotated
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    timing_fail "parasitic annotation report not understood"
    return
  }
  if {$partial > 0} {
    timing_fail "$partial drivers have parasitics on part of their net only"
  }
  set loaded {}
  set section none
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      set section [expr {[string match "*partially*" $name] ? "partial" : "unannotated"}]
      continue
    }
    if {$name eq "" || $section ne "unannotated"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      timing_fail "unannotated driver $name not found in the design"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    # Count a pin into a hierarchy as a load, since the net goes on beyond it
    set loads [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  set floating [expr {$count - [llength $loaded]}]
  if {[llength $loaded]} {
    timing_fail "[llength $loaded] driven nets with loads have no parasitics, first [lindex $loaded 0]"
  } else {
    timing_note "parasitics on every net with loads ($floating drivers without loads left out)"
  }
}

# Partition instances of the top, which must be all eight
proc partition_instances {} {
  set instances [lsort -dictionary [lmap cell [get_cells -quiet * -filter "ref_name == csa_port"] { get_full_name $cell }]]
  if {[llength $instances] != 8} {
    timing_fail "the top holds [llength $instances] csa_port instances, not 8: [join $instances { }]"
  }
  return $instances
}

# Read netlists and parasitics, then the constraints against the built tree
# The SPEF is read before the constraints, whose port delays count from the
# registers' mean clock arrival and so need the wires.
proc load_design {} {
  global level corner layout_dir sdc_file
  set files [list $sdc_file $layout_dir/final.v]
  if {$level eq "csa_top"} {
    set port_dir [setting PORT_LAYOUT_DIR]
    lappend files $port_dir/final.v
  }
  foreach file $files {
    if {![file exists $file]} {
      timing_fail "missing $file"
    }
  }
  set spef [corner_spef $layout_dir $corner]
  if {$level eq "csa_top"} {
    set port_spef [corner_spef $port_dir $corner]
  }
  if {$::timing_failures > 0} {
    return 0
  }

  read_corner_libraries $corner
  if {$level eq "csa_top"} {
    read_verilog $port_dir/final.v
  }
  read_verilog $layout_dir/final.v
  link_design $level

  # Check the time unit, since every limit below is in ps
  with_output_to_variable units { report_units }
  if {![regexp {time 1ps} $units]} {
    timing_fail "the libraries' time unit is not 1 ps: [string trim $units]"
    return 0
  }

  # Read each partition's parasitics into its copy, then the top's, which
  # join them at the partitions' pins
  if {$level eq "csa_top"} {
    set ::partitions [partition_instances]
    foreach instance $::partitions {
      read_spef -path $instance $port_spef
    }
    timing_note "parasitics of [llength $::partitions] partitions: $port_spef"
  }
  read_spef $spef
  timing_note "parasitics: $spef"
  check_annotation

  set ::clock_tree_built 1
  read_sdc $sdc_file
  timing_note "constraints: $sdc_file"
  return 1
}

# Partition of a pin at the top, or the level itself
proc partition_of {name} {
  if {[regexp {^(u_port\d+)/} $name -> instance]} {
    return $instance
  }
  if {$::level eq "csa_top"} {
    return top
  }
  return $::level
}

# Clock arrivals at every register clock pin, read once
# Each pin gets the early and late arrival of every clock whose rising edge
# reaches it as a rising edge. Membership comes from these arrivals and not
# from all_registers -clock, which counts a divided clock's registers under
# its master clock too.
proc read_register_clocks {} {
  global register_clocks register_pins
  if {[info exists register_clocks]} {
    return
  }
  set register_clocks [dict create]
  set register_pins [dict create]
  set unclocked {}
  set unparsed {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    set lines [regexp -all -inline -line {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $text]
    if {![llength $lines]} {
      lappend unparsed $name
      continue
    }
    set clocks [dict create]
    foreach {line clock edge rise_early rise_late fall_early fall_late} $lines {
      if {$edge eq "^" && [string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        dict set clocks $clock [list $rise_early $rise_late]
      }
    }
    if {![dict size $clocks]} {
      lappend unclocked $name
      continue
    }
    dict set register_clocks $name $clocks
    dict set register_pins $name $pin
  }
  if {[llength $unparsed]} {
    timing_fail "arrival report not understood at [llength $unparsed] register clock pins, first [lindex $unparsed 0]"
  }
  if {[llength $unclocked]} {
    timing_note "[llength $unclocked] register clock pins see no rising clock edge, first [lindex $unclocked 0]"
  }
}

# Early and late arrival of a clock's rising edge at a register clock pin
proc rise_arrival {name clock} {
  read_register_clocks
  if {![dict exists $::register_clocks $name $clock]} {
    return {}
  }
  return [dict get $::register_clocks $name $clock]
}

# Register clock pins that a clock reaches, by name
proc clock_pins {clock} {
  read_register_clocks
  set pins [dict create]
  dict for {name clocks} $::register_clocks {
    if {[dict exists $clocks $clock]} {
      dict set pins $name [dict get $::register_pins $name]
    }
  }
  return $pins
}

proc middle {arrival} {
  expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

# Cells behind the pins where generated clocks start, by name
# A divider's output passes an inverter and a mux before its clock starts, so
# the timer does not mark the divider's own output as a clock.
proc generated_clock_cells {} {
  if {[info exists ::generated_clock_cells]} {
    return $::generated_clock_cells
  }
  set ::generated_clock_cells [dict create]
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
      dict set ::generated_clock_cells [get_full_name $cell] 1
    }
  }
  return $::generated_clock_cells
}

# Register clock pins of a clock with their arrivals, in three sets: the tree's
# sinks, macros, and registers that drive a clock (dividers), which are no sinks
proc clock_sinks {clock} {
  set sinks [dict create registers {} macros {} sources {}]
  set dividers [generated_clock_cells]
  dict for {name pin} [clock_pins $clock] {
    set instance [get_cells -of_objects $pin]
    set kind registers
    if {[get_property $instance is_macro]} {
      set kind macros
    } elseif {[dict exists $dividers [get_full_name $instance]]} {
      set kind sources
    } else {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set kind sources
        }
      }
    }
    dict set sinks $kind $name [rise_arrival $name $clock]
  }
  return $sinks
}

# Register pairs with a timed path between core_clk and another clock, either
# way, by the partition of the capturing register. Skew is the other clock's
# arrival less core_clk's, at the middle of early and late arrival. Gives per
# partition the pair count, the least and the largest skew with their pairs,
# and the worst setup and hold slack.
set path_limit 10000000
proc core_crossings {other} {
  global path_limit
  set result [dict create]
  foreach {launch capture} [list core_clk $other $other core_clk] {
    set launch_pins [clock_pins $launch]
    if {![dict size $launch_pins]} {
      continue
    }

    # Find the worst path to every capturing register, late and early
    set ends [dict create]
    foreach side {max min} {
      set paths [find_timing_paths -from [dict values $launch_pins] -to [get_clocks $capture] -path_delay $side \
                   -group_path_count $path_limit -endpoint_path_count 1]
      if {[llength $paths] >= $path_limit} {
        timing_fail "$launch to $capture: more than $path_limit paths, the search was cut short"
      }
      foreach path $paths {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin in {"" NULL}} {
          continue
        }
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        set group [partition_of $name]
        set slack [get_property $path slack]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $result $group $check] || $slack < [dict get $result $group $check]} {
          dict set result $group $check $slack
          dict set result $group ${check}_path "[get_full_name [get_property $path startpoint]] to $name"
        }
        dict set ends $name [list $end [get_full_name $clock_pin]]
      }
    }

    # Pair each capturing register with every launching register behind it
    dict for {name entry} $ends {
      lassign $entry end clock_pin
      set group [partition_of $name]
      set capture_arrival [rise_arrival $clock_pin $capture]
      if {$capture_arrival eq {}} {
        timing_fail "no $capture arrival at $clock_pin"
        continue
      }
      foreach start [get_fanin -to $end -startpoints_only] {
        set start_name [get_full_name $start]
        if {![dict exists $launch_pins $start_name]} {
          continue
        }
        set launch_arrival [rise_arrival $start_name $launch]
        if {$launch eq "core_clk"} {
          set skew [expr {[middle $capture_arrival] - [middle $launch_arrival]}]
        } else {
          set skew [expr {[middle $launch_arrival] - [middle $capture_arrival]}]
        }
        set pair "$start_name to $clock_pin"
        set pairs [expr {[dict exists $result $group pairs] ? [dict get $result $group pairs] + 1 : 1}]
        dict set result $group pairs $pairs
        if {![dict exists $result $group low] || $skew < [dict get $result $group low]} {
          dict set result $group low $skew
          dict set result $group low_pair $pair
        }
        if {![dict exists $result $group high] || $skew > [dict get $result $group high]} {
          dict set result $group high $skew
          dict set result $group high_pair $pair
        }
      }
    }
  }
  return $result
}

# The larger size of a crossing's least and largest skew, with its pair
proc worst_skew {crossing} {
  set low [dict get $crossing low]
  set high [dict get $crossing high]
  if {abs($low) > abs($high)} {
    return [list [expr {abs($low)}] [dict get $crossing low_pair]]
  }
  return [list [expr {abs($high)}] [dict get $crossing high_pair]]
}

proc ps {value} {
  format %.1f $value
}

# Give each further port of a clock that several ports share a clock of its own
# A clock with the same waveform on each port times the same. This replaces
# create_clock for the constraints that are read after it.
proc split_shared_clocks {verb} {
  rename ::create_clock ::shared_create_clock
  proc ::create_clock {args} [string map [list VERB $verb] {
    set targets [lindex $args end]
    set options [lrange $args 0 end-1]
    set name_at [lsearch -exact $options -name]
    if {[llength $targets] < 2 || $name_at < 0 || "-add" in $options} {
      return [shared_create_clock {*}$args]
    }
    shared_create_clock {*}$options [lindex $targets 0]
    foreach port [lrange $targets 1 end] {
      set name [get_full_name $port]
      shared_create_clock {*}[lreplace $options $name_at+1 $name_at+1 $name] $port
      timing_note "clock [lindex $options $name_at+1] on port $name is VERB as clock $name"
    }
  }]
}
