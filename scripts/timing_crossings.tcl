# Crossings between core_clk and the divided clocks, by partition

set timing_tag crossings
source [file dirname [info script]]/timing_session.tcl

set header {partition corner clocks pairs skew setup hold result worst_skew_pair}
set rows {}
if {$level eq "csa_port"} {
  set title "Crossings of csa_port at $corner, the partition alone"
} else {
  set title "Crossings of csa_top at $corner, flat, by partition"
}
if {![load_design]} {
  finish_run $title $header $rows
}

# Partitions that must show crossings
if {$level eq "csa_port"} {
  set groups csa_port
} else {
  set groups $partitions
}

# Judge skew and slack of each partition
# Skew is the divided clock's arrival less core_clk's, over every register pair
# with a timed path between the two, either way. Only the crossing with
# half_clk has a design target.
foreach {other target} {half_clk 30 quarter_clk -} {
  set crossings [core_crossings $other]
  foreach group [lsort -dictionary -unique [concat $groups [dict keys $crossings]]] {
    set label "$corner $group core_clk to $other"
    if {![dict exists $crossings $group pairs]} {
      timing_fail "$group: no register pair crosses between core_clk and $other"
      lappend rows [list $group $corner "core_clk to $other" 0 - - - FAIL -]
      continue
    }
    set crossing [dict get $crossings $group]
    lassign [worst_skew $crossing] skew pair
    set failed [expr {$skew > 100}]
    puts "crossings: $label skew [ps $skew] ps, limit 100 ps: [expr {$failed ? "FAIL" : "PASS"}]"
    set slacks {}
    foreach check {setup hold} {
      if {![dict exists $crossing $check]} {
        timing_fail "$group: no $check path between core_clk and $other" 0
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
      timing_note "$group core_clk to $other worst $check path: [dict get $crossing ${check}_path]"
    }
    set result PASS
    if {$failed} {
      set result FAIL
      incr timing_failures
    } elseif {$target ne "-" && $skew > $target} {
      set result "PASS, skew over target"
    }
    lappend rows [list $group $corner "core_clk to $other" [dict get $crossing pairs] \
                    "[ps $skew] ps" {*}$slacks $result $pair]
  }
}

finish_run $title $header $rows
