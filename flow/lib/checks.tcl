# Placed-design checks for CI

# Count problems and fail at the end, so one run lists all of them
set check_failures 0

proc check_fail {message} {
  global check_failures
  puts "check: FAIL $message"
  incr check_failures
}

# Report constraint gaps: unconstrained endpoints, missing delays, unclocked pins
proc check_constraints {report} {
  check_setup -verbose > $report
  set stream [open $report r]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    check_fail "constraint gaps, see $report"
    puts $text
  } else {
    puts "check: constraints complete"
  }
}

# Fail on any supply pin of any instance left without a net
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "check: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_pins > 0} {
    check_fail "$open_pins unconnected supply pins"
  } else {
    puts "check: every supply pin connected"
  }
}

# Fail on a macro that is unplaced, off the die or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
      incr bad
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "check: macro $name lies outside the die"
      incr bad
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        puts "check: macros $name and $other overlap"
        incr bad
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {$bad > 0} {
    check_fail "$bad macro placement faults"
  } else {
    puts "check: [expr {[llength $boxes] / 5}] macros legal"
  }
}

# End the run with the verdict
proc check_verdict {} {
  global check_failures
  if {$check_failures > 0} {
    puts "check: $check_failures checks failed"
    exit 1
  }
  puts "check: all checks passed"
}
