# Clock tree insertion delay and skew

set timing_tag clock
source [file dirname [info script]]/timing_session.tcl

set header {figure clock measured limit target result}
set rows {}
if {$level eq "csa_port"} {
  set title "Clock trees of csa_port at $corner, from the partition's clock pins (its own share of the insertion delay)"
} else {
  set title "Clock trees of csa_top at $corner, flat, from the core_clk port"
}
if {![load_design]} {
  finish_run $title $header $rows
}

# Judge one figure against its limit, and its design target where there is one
proc judge {figure clock measured limit target} {
  global rows
  if {$measured > $limit} {
    set result FAIL
    incr ::timing_failures
  } elseif {$target ne "-" && $measured > $target} {
    set result "PASS, over target"
  } else {
    set result PASS
  }
  lappend rows [list $figure $clock "[ps $measured] ps" "$limit ps" [expr {$target eq "-" ? "-" : "$target ps"}] $result]
  puts "clock: $::corner $figure $clock [ps $measured] ps, limit $limit ps: $result"
}

# Insertion delay and skew of each domain
# Insertion is the latest late arrival, OCV derate included. It counts from the
# clock edge at the port, so the driving cell that the constraints put on the
# port is part of it. Skew is taken between arrivals midway between early and
# late, so that the derate on the tree's shared part does not count as skew.
set limits {core_clk {595 520} half_clk {714 620} quarter_clk {714 620}}
dict for {clock limit} $limits {
  set sinks [clock_sinks $clock]
  set registers [dict get $sinks registers]
  if {![dict size $registers]} {
    timing_fail "$clock reaches no register"
    continue
  }
  set latest 0.0
  set earliest_middle 1e9
  set latest_middle -1e9
  set total 0.0
  set earliest_pin {}
  set latest_pin {}
  dict for {pin arrival} $registers {
    set latest [expr {max($latest, [lindex $arrival 1])}]
    if {[middle $arrival] < $earliest_middle} {
      set earliest_middle [middle $arrival]
      set earliest_pin $pin
    }
    if {[middle $arrival] > $latest_middle} {
      set latest_middle [middle $arrival]
      set latest_pin $pin
    }
    set total [expr {$total + [middle $arrival]}]
  }
  set count [dict size $registers]
  timing_note [format "%s: %d registers, arrivals %.1f to %.1f ps, mean %.1f ps, earliest %s, latest %s" \
                 $clock $count $earliest_middle $latest_middle [expr {$total / $count}] $earliest_pin $latest_pin]
  judge "insertion delay" $clock $latest {*}$limit
  judge "skew within the domain" $clock [expr {$latest_middle - $earliest_middle}] 100 60

  set sources [dict get $sinks sources]
  if {[dict size $sources]} {
    timing_note "$clock: [dict size $sources] registers that drive a clock left out, first [lindex [dict keys $sources] 0]"
  }

  # Note the macros' clock pins, which the tree does not balance with the registers
  set macros [dict get $sinks macros]
  if {[dict size $macros]} {
    set values [lmap arrival [dict values $macros] { middle $arrival }]
    timing_note [format "%s: %d macro clock pins, arrivals %.1f to %.1f ps" \
                   $clock [dict size $macros] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Skew over every register pair that crosses between core_clk and a divided clock
# Only the crossing with half_clk has a design target.
foreach {other target} {half_clk 30 quarter_clk -} {
  set crossings [core_crossings $other]
  set pairs 0
  set low 1e9
  set high -1e9
  set worst {0.0 {}}
  dict for {group crossing} $crossings {
    if {![dict exists $crossing pairs]} {
      continue
    }
    incr pairs [dict get $crossing pairs]
    set low [expr {min($low, [dict get $crossing low])}]
    set high [expr {max($high, [dict get $crossing high])}]
    set skew [worst_skew $crossing]
    if {[lindex $skew 0] >= [lindex $worst 0]} {
      set worst $skew
    }
  }
  if {$pairs == 0} {
    timing_fail "no register pair crosses between core_clk and $other"
    continue
  }
  timing_note [format "core_clk to %s: %d register pairs, %s arrival less core_clk's from %.1f to %.1f ps, worst pair %s" \
                 $other $pairs $other $low $high [lindex $worst 1]]
  judge "crossing skew" "core_clk to $other" [lindex $worst 0] 100 $target
}

finish_run $title $header $rows
