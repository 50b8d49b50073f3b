# Crossings between core_clk and the divided clocks, by partition

set timing_tag crossings
source [file dirname [info script]]/timing_session.tcl

set header {partition corner launch capture pairs skew setup hold result worst_skew_pair}
set rows {}
if {$level eq "csa_port"} {
  set title "Crossings of csa_port at $corner, the partition alone"
} else {
  set title "Crossings of csa_top at $corner, flat, by partition"
}

# Keep the rows as tab-separated values beside the table, for the joined table
proc write_values {rows} {
  set stream [open [file rootname $::report].tsv w]
  puts $stream [join $::header "\t"]
  foreach row $rows {
    puts $stream [join $row "\t"]
  }
  close $stream
}

if {![load_design]} {
  write_values $rows
  finish_run $title $header $rows
}

# Register pairs of one direction, by the partition of the capturing register
# Gives per partition the pair count, the worst setup and hold slack with their
# paths, and the skew of the pair whose capture arrival less launch arrival is
# largest in size, each arrival taken at the middle of early and late.
# Endpoints that are not a register's data pin (output ports) are left out,
# because they have no capture clock pin to measure.
proc direction_crossings {launch capture} {
  global path_limit
  set result [dict create]
  set launch_pins [clock_pins $launch]
  if {![dict size $launch_pins]} {
    return $result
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
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      set clock_pin [get_property $path endpoint_clock_pin]
      if {$clock_pin in {"" NULL}} {
        continue
      }
      set clock_name [get_full_name $clock_pin]
      if {[get_full_name [get_cells -of_objects $clock_pin]] ne [get_full_name [get_cells -of_objects $end]]} {
        continue
      }
      set group [partition_of $name]
      set slack [get_property $path slack]
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {![dict exists $result $group $check] || $slack < [dict get $result $group $check]} {
        dict set result $group $check $slack
        dict set result $group ${check}_path "[get_full_name [get_property $path startpoint]] to $name"
      }
      dict set ends $name [list $end $clock_name]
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
      set skew [expr {[middle $capture_arrival] - [middle [rise_arrival $start_name $launch]]}]
      set pairs [expr {[dict exists $result $group pairs] ? [dict get $result $group pairs] + 1 : 1}]
      dict set result $group pairs $pairs
      if {![dict exists $result $group skew] || abs($skew) > abs([dict get $result $group skew])} {
        dict set result $group skew $skew
        dict set result $group skew_pair "$start_name to $clock_pin"
      }
    }
  }
  return $result
}

# Partitions that must show crossings
if {$level eq "csa_port"} {
  set groups csa_port
} else {
  set groups $partitions
}

# Judge each direction of each crossing
# Only the crossings with half_clk have a design target.
foreach {launch capture target} {
  core_clk half_clk 30 half_clk core_clk 30
  core_clk quarter_clk - quarter_clk core_clk -
} {
  puts "crossings: $corner $launch to $capture"
  set crossings [direction_crossings $launch $capture]
  foreach group [lsort -dictionary -unique [concat $groups [dict keys $crossings]]] {
    set label "$corner $group $launch to $capture"
    if {![dict exists $crossings $group pairs]} {
      timing_fail "$group: no register pair crosses from $launch to $capture"
      lappend rows [list $group $corner $launch $capture 0 - - - FAIL -]
      continue
    }
    set crossing [dict get $crossings $group]
    set skew [dict get $crossing skew]
    set failed [expr {abs($skew) > 100}]
    puts "crossings: $label skew [ps $skew] ps, limit 100 ps: [expr {$failed ? "FAIL" : "PASS"}]"
    set slacks {}
    foreach check {setup hold} {
      if {![dict exists $crossing $check]} {
        timing_fail "$group: no $check path from $launch to $capture" 0
        set failed 1
        lappend slacks -
        continue
      }
      set slack [dict get $crossing $check]
      puts "crossings: $label worst $check slack [ps $slack] ps: [expr {$slack < 0 ? "FAIL" : "PASS"}]"
      if {$slack < 0} {
        set failed 1
      }
      lappend slacks "[ps $slack] ps"
      timing_note "$group $launch to $capture worst $check path: [dict get $crossing ${check}_path]"
    }
    set result PASS
    if {$failed} {
      set result FAIL
      incr timing_failures
    } elseif {$target ne "-" && abs($skew) > $target} {
      set result "PASS, skew over target"
    }
    lappend rows [list $group $corner $launch $capture [dict get $crossing pairs] \
                    "[ps $skew] ps" {*}$slacks $result [dict get $crossing skew_pair]]
  }
}

write_values $rows
finish_run $title $header $rows
