# Top power grid

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/1_floorplan.odb

# Connect supplies of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps up to M7, and a mesh on M8 and M9 over the whole
# die, partitions included, since signals stop at M7. The default via
# arrays put V6 cuts 34 nm apart, where the deck wants 45, and V8 cuts
# 58 nm apart, which fails the stream's wire check, so both get a wider cut
# pitch. V7 is held at its LEF pitch of 0.078 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Repeat M8 and M9 every 10 um, a fifth of the bump pitch, with VDD on the
# multiples of 10 um and VSS 5 um off. Every VDD bump (25 + 50i, 25 + 50j)
# and VSS bump (50 + 50i, 50 + 50j) then has two straps of its own net 5 um
# either side of its centre, whose outer edges at 5.8 um lie inside the
# 8 um half-width of its pad. The offsets count from the core's corner to
# the first strap's centre.
set core_box [[ord::get_db_block] getCoreArea]
set mesh_offset_x [expr {10.0 - [ord::dbu_to_microns [$core_box xMin]]}]
set mesh_offset_y [expr {10.0 - [ord::dbu_to_microns [$core_box yMin]]}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $mesh_offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $mesh_offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 pins from the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# Land M7 on each partition's M6 straps
define_pdn_grid -name partition -macro -cells csa_port -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
pdngen

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# Test whether a point lies inside the die outline or on its edge
proc inside_die {outline x y} {
  set inside 0
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Collect the die outline and the M9 straps of each net
set block [ord::get_db_block]
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend outline [lmap value $point {ord::dbu_to_microns $value}]
}
set die_box [$block getDieArea]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] != "M9"} {
        continue
      }
      lappend straps($net_name) [lmap value [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] {ord::dbu_to_microns $value}]
    }
  }
}

# Write the feed points of the bump array: each rail's bumps 50 um apart,
# VSS offset by half a pitch in both directions, a 16 um pad on each. A bump
# whose pad is not wholly over the die is left out. A pad feeds every M9
# strap of its net that is wholly under it in x, at the pad's centre.
set bump_pitch 50.0
set pad_half 8.0
set stream [open $layout_dir/bumps.txt w]
foreach net_name {VDD VSS} first {25.0 50.0} {
  set bumps 0
  set points 0
  for {set x $first} {$x < [ord::dbu_to_microns [$die_box xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < [ord::dbu_to_microns [$die_box yMax]]} {set y [expr {$y + $bump_pitch}]} {
      set low_x [expr {$x - $pad_half}]
      set high_x [expr {$x + $pad_half}]
      set low_y [expr {$y - $pad_half}]
      set high_y [expr {$y + $pad_half}]
      set on_die 1
      foreach corner [list [list $low_x $low_y] [list $high_x $low_y] [list $high_x $high_y] [list $low_x $high_y]] {
        if {![inside_die $outline {*}$corner]} {
          set on_die 0
        }
      }
      foreach vertex $outline {
        lassign $vertex vertex_x vertex_y
        if {$vertex_x > $low_x && $vertex_x < $high_x && $vertex_y > $low_y && $vertex_y < $high_y} {
          set on_die 0
        }
      }
      if {!$on_die} {
        continue
      }
      set fed 0
      foreach strap $straps($net_name) {
        lassign $strap strap_low_x strap_high_x strap_low_y strap_high_y
        if {$strap_low_x >= $low_x && $strap_high_x <= $high_x && $strap_low_y <= $y && $strap_high_y >= $y} {
          puts $stream [format "%s M9 %.3f %.3f" $net_name [expr {($strap_low_x + $strap_high_x) / 2}] $y]
          incr fed
        }
      }
      if {$fed == 0} {
        error "pdn: the $net_name pad at ($x, $y) covers no M9 strap of its net"
      }
      incr bumps
      incr points $fed
    }
  }
  puts "pdn: $net_name has $bumps bumps and $points feed points"
}
close $stream
puts "pdn: bump feed points written to $layout_dir/bumps.txt"

save_stage 2_pdn
