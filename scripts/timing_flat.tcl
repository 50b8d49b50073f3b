# Flat timing across the hierarchy, one mode at one corner

set timing_tag flat
source [file dirname [info script]]/timing_session.tcl

set header {check group endpoints worst_slack result}
set rows {}
set title "Flat timing of $level in mode $mode at $corner"
if {![load_design]} {
  finish_run $title $header $rows
}

# Judge the worst path to every endpoint, late and early, by clock group
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $paths] >= $path_limit} {
    timing_fail "$check: more than $path_limit endpoints, the search was cut short"
  }
  if {![llength $paths]} {
    timing_fail "$check: no timed endpoint"
    continue
  }

  set groups [dict create]
  set shares [dict create]
  set ranked {}
  foreach path $paths {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set end [get_full_name [get_property $path endpoint]]
    foreach {table key} [list groups $group shares [partition_of $end]] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [list 0 $slack]
      }
      lassign [dict get [set $table] $key] count worst
      dict set $table $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    lappend ranked [list $slack $group [get_full_name [get_property $path startpoint]] $end]
  }
  set ranked [lsort -real -index 0 $ranked]

  # One row for the whole design, then one for each group
  set worst [lindex $ranked 0 0]
  dict for {group entry} [dict merge [dict create all [list [llength $paths] $worst]] $groups] {
    lassign $entry count slack
    set result [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$group eq "all" && $slack < 0} {
      incr timing_failures
    }
    lappend rows [list $check $group $count "[ps $slack] ps" $result]
    puts "flat: $mode $corner $check $group, $count endpoints, worst slack [ps $slack] ps: $result"
  }

  # Note each partition's share, to show that the partitions' own paths are timed
  if {$level eq "csa_top"} {
    foreach partition [lsort -dictionary [dict keys $shares]] {
      lassign [dict get $shares $partition] count slack
      timing_note "$check in $partition: $count endpoints, worst slack [ps $slack] ps"
    }
  }

  # Note the ten worst paths
  set index 0
  foreach entry [lrange $ranked 0 9] {
    lassign $entry slack group start end
    timing_note "$check path [incr index]: [ps $slack] ps, $group, $start to $end"
  }
}

finish_run $title $header $rows
