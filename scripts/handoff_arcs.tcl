# Port arcs of the flat top, one mode at one corner

set timing_tag handoff
source [file dirname [info script]]/timing_session.tcl
set_thread_count 3

set arcs_file [setting ARCS]
file delete $arcs_file
set header {kind arcs}
set rows {}
set title "Port arcs of the flat $level in mode $mode at $corner"

# Give every port of a clock a clock of its own, as the model does
# The arcs of the registers behind each port are then named by that port.
split_shared_clocks timed

# Load the flat design with constraints that hold no port delays, drivers or loads
# The ports are then timed as the model sees them: ideal edges, no outside load.
set ::timing_views 1
if {![load_design]} {
  finish_run $title $header $rows
}

# Leave uncertainty to the integrator, as the model does
set_clock_uncertainty 0 [all_clocks]

# Find each clock's root clock and the ports that carry the root
# A generated clock's root is the one plain clock that arrives in the fan-in of
# its source.
set clock_ports {}
set plain [dict create]
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  lappend clock_ports {*}$sources
  if {![get_property $clock is_generated]} {
    dict set plain [get_name $clock] $sources
    if {[llength $sources] != 1} {
      timing_fail "clock [get_name $clock] is on [llength $sources] ports: [join $sources { }]"
    }
  }
}
set roots [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $plain $name]} {
    dict set roots $name $name
    continue
  }
  set arriving {}
  foreach pin [get_fanin -to [get_property $clock sources] -flat] {
    lappend arriving {*}[lmap other [get_property $pin clocks] { get_name $other }]
  }
  set found {}
  foreach other [lsort -unique $arriving] {
    if {[dict exists $plain $other]} {
      lappend found $other
    }
  }
  if {[llength $found] != 1} {
    timing_fail "clock $name has [llength $found] root clocks: [join $found { }]"
    continue
  }
  dict set roots $name [lindex $found 0]
  puts "handoff: clock $name has root [lindex $found 0]"
}
# Name a clock by its one port
proc root_ports {clock} {
  lrange [dict get $::plain [dict get $::roots $clock]] 0 0
}

set stream [open $arcs_file w]
set inputs [lsort -dictionary [lmap port [get_ports * -filter "direction == input"] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [get_ports * -filter "direction == output"] { get_full_name $port }]]

# Record clock-to-output arrivals by launching clock, before any input is timed
set count 0
set unparsed {}
foreach name $outputs {
  if {$name in $clock_ports} {
    continue
  }
  with_output_to_variable text { report_arrival -digits 3 [get_ports $name] }
  set lines [regexp -all -inline -line {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $text]
  if {![llength $lines] && [string match "*(*" $text]} {
    lappend unparsed $name
  }
  foreach {line clock edge rise_early rise_late fall_early fall_late} $lines {
    if {$edge ne "^" || ![dict exists $roots $clock]} {
      continue
    }
    foreach clock_port [root_ports $clock] {
      foreach {side rf value} [list early rise $rise_early late rise $rise_late early fall $fall_early late fall $fall_late] {
        if {[string is double -strict $value]} {
          puts $stream "output $name $side $rf $clock_port $value"
          incr count
        }
      }
    }
  }
}

# Record each forwarded clock's delay from the root port that it passes, or
# through a divider from every root port. Its fall counts from the clock's own
# falling edge.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ni $outputs} {
      continue
    }
    set clock_name [get_name $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set fanin [lmap pin [get_fanin -to $source -flat -startpoints_only] { get_full_name $pin }]
    with_output_to_variable text { report_arrival -digits 3 $source }
    set rise [regexp -inline -line "^\\($clock_name \\^\\) r (\\S+):(\\S+) f" $text]
    set fall [regexp -inline -line "^\\($clock_name v\\) r \\S+ f (\\S+):(\\S+)\$" $text]
    if {[llength $rise] != 3 || [llength $fall] != 3} {
      lappend unparsed $name
      continue
    }
    set passed [lmap port [root_ports $clock_name] { expr {$port in $fanin ? $port : [continue]} }]
    if {![llength $passed]} {
      set passed [root_ports $clock_name]
    }
    foreach clock_port $passed {
      lassign $rise line early late
      puts $stream "output $name early rise $clock_port $early"
      puts $stream "output $name late rise $clock_port $late"
      lassign $fall line early late
      puts $stream "output $name early fall $clock_port [format %.3f [expr {$early - $fall_edge}]]"
      puts $stream "output $name late fall $clock_port [format %.3f [expr {$late - $fall_edge}]]"
      incr count 4
    }
  }
}
if {[llength $unparsed]} {
  timing_fail "arrival report not understood at [llength $unparsed] outputs, first [lindex $unparsed 0]"
}
lappend rows [list clock-to-output $count]
puts "handoff: $count clock-to-output arcs"

# Time every data input from each root clock in turn
# The setup constraint is the time from launch to capture less the slack at zero
# input delay, and the hold constraint is the negative hold slack, as the model
# counts them. Every generated clock here divides its root with rising edges
# aligned, so the timer launches an input one root period before its capture.
# Paths to a clock of another root are left to the integrator's exceptions.
set data_inputs [get_ports [lmap name $inputs { expr {$name in $clock_ports ? [continue] : $name} }]]
set path_count 20
set values [dict create]
foreach root [dict keys $plain] {
  set period [get_property [get_clocks $root] period]
  set_input_delay 0 -clock $root $data_inputs
  foreach {check side rf} {setup max rise setup max fall hold min rise hold min fall} {
    set paths [find_timing_paths -${rf}_from $data_inputs -path_delay $side -group_path_count $path_limit \
                 -endpoint_path_count $path_count -unique_paths_to_endpoint]
    set ends [dict create]
    foreach path $paths {
      set clock [get_property $path endpoint_clock]
      if {$clock in {"" NULL}} {
        continue
      }
      set clock [get_name $clock]
      if {![dict exists $roots $clock] || [dict get $roots $clock] ne $root} {
        continue
      }
      set end [get_full_name [get_property $path endpoint]]
      dict incr ends $end
      set slack [get_property $path slack]
      set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
      set key [list [get_full_name [get_property $path startpoint]] $check $rf $root]
      if {![dict exists $values $key] || $value > [dict get $values $key]} {
        dict set values $key $value
      }
    }
    set crowded [llength [lmap {end count} $ends { expr {$count >= $path_count ? $end : [continue]} }]]
    if {$crowded} {
      timing_fail "$check $rf from $root: $crowded endpoints have $path_count or more input paths, so some inputs may be missed"
    }
  }
  unset_input_delay -clock $root $data_inputs
  puts "handoff: inputs timed from $root"
}
set count 0
dict for {key value} $values {
  lassign $key name check rf root
  foreach clock_port [lrange [dict get $plain $root] 0 0] {
    puts $stream "input $name $check $rf $clock_port [format %.3f $value]"
    incr count
  }
}
close $stream
lappend rows [list input-check $count]
puts "handoff: $count input check arcs"
finish_run $title $header $rows
