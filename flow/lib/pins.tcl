# Pin rows along an edge

# Spread pins in the given order over x0..x1 on the edge at y, taking the
# layers in turn. On an outer edge of the die's box the placer moves each
# onto a free track. On an inner edge (the notch) it would move them to the
# box, so they are snapped to their tracks here and hang below the edge.
# The router fills the notch with an obstruction, so a pin that touches the
# notch's edge shorts to it. Stop each pin 0.08 um short of the edge, more
# than the 0.072 um that M5 keeps from a shape as wide as the notch.
proc place_pin_row {pins layers x0 x1 y {edge outer}} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($x1 - $x0) / double($count)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [expr {$x0 + ($index + 0.5) * $step}]
    if {$edge == "outer"} {
      place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      lassign [vertical_track $layer] origin pitch width
      set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
      set length [expr {8 * $width}]
      set gap 0.08
      place_pin -pin_name $pin -layer $layer -location [list $x [expr {$y - $gap - $length / 2}]] \
        -pin_size [list $width $length]
    }
    incr index
  }
}

# Origin, pitch and width of a vertical layer's tracks in microns
proc vertical_track {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] origin lines pitch
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $pitch] [ord::dbu_to_microns [$layer getWidth]]]
}

# Expand bus names into their bits, in the order given, as the database names them
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    # Keep bit order from low to high
    set matched [lsort -dictionary $matched]
    lappend bits {*}$matched
  }
  return $bits
}
