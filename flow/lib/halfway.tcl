# Buffer places between a driver and its loads

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no place for the pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the point halfway between a net's driver and the centroid of its loads
proc halfway_point {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    switch [$iterm getIoType] {
      OUTPUT {
        lappend drivers $iterm
      }
      INPUT {
        lappend loads $iterm
      }
    }
  }
  set places [lmap load $loads {pin_place $load}]

  set driver_places [lmap driver $drivers {pin_place $driver}]

  # Count an output port as a load, and an input port as the driver, at its pin
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if {$io ne "OUTPUT" && $io ne "INPUT"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "no place for the port [$bterm getName]"
    }
    set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$io eq "OUTPUT"} {
      lappend places $place
    } else {
      lappend driver_places $place
    }
  }
  if {[llength $driver_places] != 1 || ![llength $places]} {
    error "net [$net getName] has [llength $driver_places] drivers and [llength $places] loads"
  }

  lassign [lindex $driver_places 0] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach place $places {
    lassign $place load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {($x / [llength $places] + $driver_x) / 2.0}]
  set y [expr {($y / [llength $places] + $driver_y) / 2.0}]
  return [list $x $y [llength $places]]
}
