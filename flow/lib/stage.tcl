# Stage bookkeeping shared by both levels

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  puts "stage $name written to $layout_dir"
}

proc report_stage {name} {
  global layout_dir
  set report $layout_dir/$name.rpt
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![string match "TAPCELL*" [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set stream [open $report w]
  puts $stream "stage $name"
  puts $stream [format "cells %d" $cells]
  puts $stream [format "cell_area_um2 %.1f" $area]
  puts $stream [format "macro_area_um2 %.1f" $macro_area]
  puts $stream [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $stream [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  close $stream
  puts "stage $name report in $report"
}

# Repair hold in shift mode on placement estimates
# Setting the mode drops the functional constraints, so this comes last in a
# stage, after its functional reports.
# A pin skew, in ps, lets the partition's shift constraints give each clock
# port a clock of its own, held that far apart, for this repair alone.
proc repair_shift_hold {margin {pin_skew {}}} {
  set_mode shift
  if {$pin_skew ne ""} {
    set ::shift_pin_skew $pin_skew
  }
  read_sdc $::env(SHIFT_SDC)
  unset -nocomplain ::shift_pin_skew
  estimate_parasitics -placement
  report_worst_slack -min
  repair_timing -hold -hold_margin $margin
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_scenes
}
