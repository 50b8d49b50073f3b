# Top power grid

source [file dirname [info script]]/setup.tcl
read_db $layout_dir/1_floorplan.odb

# Connect supplies of cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps up to M7, the only layer over the partitions.
# Vias from M6 to M7 get a wider cut pitch, since the default arrays break
# the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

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

# Write the bump array as feed points on the M7 straps: each rail's bumps
# 50 um apart, the two rails offset by half a pitch in both directions
set block [ord::get_db_block]
set bump_pitch 50.0
set stream [open $layout_dir/bumps.txt w]
foreach net_name {VDD VSS} offset {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] != "M7"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                           [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  set die [$block getDieArea]
  for {set x $offset} {$x < [ord::dbu_to_microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      set best {}
      foreach strap $straps {
        lassign $strap strap_x low high
        if {$y < $low || $y > $high} {
          continue
        }
        if {$best == "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best [list $strap_x $y]
        }
      }
      if {$best != "" && abs([lindex $best 0] - $x) < 10.0} {
        puts $stream [format "%s M7 %.3f %.3f" $net_name {*}$best]
      }
    }
  }
}
close $stream
puts "pdn: bump feed points written to $layout_dir/bumps.txt"

save_stage 2_pdn
