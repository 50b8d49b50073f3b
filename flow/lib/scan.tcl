# Scan flop swap and chain stitching

# Replace each plain flop by its scan twin under the same name. The scan
# flop has only QN, like the flops it replaces, so the data path keeps its
# polarity. Shift data inverts at every stage.
proc swap_scan_flops {twins scan_enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twins $old_master]} {
      continue
    }
    set new_master [[ord::get_db] findMaster [dict get $twins $old_master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach pin {D CLK QN} {
      set net [dict get $nets $pin]
      if {$net != "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order flops in bands across one axis, walking the bands in turn and
# reversing the direction along the other axis from band to band.
proc order_serpentine {insts axis band descending} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    if {$axis == "y"} {
      lappend keyed [list [expr {int(floor($y / $band))}] $x $inst]
    } else {
      lappend keyed [list [expr {int(floor($x / $band))}] $y $inst]
    }
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set bands [lsort -integer -unique $order [lmap item $keyed {lindex $item 0}]]
  set ordered {}
  set forward 1
  foreach band_index $bands {
    set members [lsearch -all -inline -exact -index 0 $keyed $band_index]
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 $members] {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Cut a list sorted along one axis into equal parts
proc split_even {insts parts axis} {
  set index [expr {$axis == "x" ? 0 : 1}]
  set keyed [lmap inst $insts {list [lindex [inst_center $inst] $index] $inst}]
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set groups {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Put each synchronizer's first stage straight ahead of its second stage, so
# that it only ever feeds that stage, and never end a chain on one.
proc keep_synchronizers {chain first_pattern} {
  set names [lmap inst $chain {$inst getName}]
  foreach inst $chain {
    set name [$inst getName]
    if {![string match $first_pattern $name]} {
      continue
    }
    set second [string map {.meta .q} $name]
    set position [lsearch -exact $names $name]
    set names [lreplace $names $position $position]
    set chain [lreplace $chain $position $position]
    set target [lsearch -exact $names $second]
    if {$target < 0} {
      set target [expr {[llength $names] > 0 ? [llength $names] - 1 : 0}]
    }
    set names [linsert $names $target $name]
    set chain [linsert $chain $target $inst]
  }
  return $chain
}

# Wire one chain: the source net feeds the first SI, each QN the next SI,
# and the last QN drives the sink (a port or a block's scan input).
proc stitch_chain {chain source_net sink_kind sink_name} {
  set block [ord::get_db_block]
  set previous $source_net
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$sink_kind == "port"} {
    set sink [$block findBTerm $sink_name]
  } else {
    lassign [split $sink_name /] inst_name pin_name
    set sink [[$block findInst $inst_name] findITerm $pin_name]
  }
  set old_net [$sink getNet]
  if {$old_net != "NULL"} {
    $sink disconnect
    remove_dead_ties $old_net
  }
  $sink connect $previous
}

# Remove a tie cell and its net once nothing reads them
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach tie $ties {
    if {[string match "TIE*" [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Net of an input port, made if synthesis left the port unread
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Record every chain in shift order so that a shift test can rebuild it
proc write_chains {file chains} {
  set stream [open $file w]
  foreach {name source sink chain} $chains {
    puts $stream "chain $name length [llength $chain] in $source out $sink"
    foreach inst $chain {
      puts $stream "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $stream
  puts "scan: chain order written to $file"
}
