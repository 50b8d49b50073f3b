# Top floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# Set the outline figures. Steps of 1.728 um in x keep every partition
# copy on the M3, M5 and M7 tracks and on the site grid.
set port_master [[ord::get_db] findMaster csa_port]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set strip 5.184
# The short arm's CHI pins face the top edge, and its strip holds their port
# buffers and the ECO's hold chains. With 10 rows, the ECO's routes at
# u_port7 detoured over the partition, and its CHI inputs missed setup.
set strip_y 6.48
set channel 6.912
set margin 1.08
set data_width 33.25
set data_height 46.8
set header_width 16.72
set header_height 84.0
set halo_x 2.16
set halo_y 1.08

# Leave an access row between each partition and its pair. Each partition has
# about 1,360 spine pins along its inner edge on M3 and M5, and those under an
# SRAM can only leave sideways on M2 to M6, about 600 wires on each side of the
# pair's gap. 15.12 um of M2, M4 and M6 holds them with room for power.
set access 15.12
set corridor 9.54
set spine [expr {2 * ($access + $data_height) + $corridor}]

# Widen the bottom strip until the long arm's inner edges stand at 2.16 um in
# the 8.64 um step that rows and the M2 to M6 tracks share. An edge 4 nm from
# an M6 track left that track's wires shorted to the partitions. The short
# arm's edges follow at the spine's height, in a phase that also routes clean.
# The strip starts at 10.8 um: with the 5.94 um strip that the phase alone
# gives a 99.9 um partition, the top's global routing overflowed and its
# hold buffers could not be routed.
set bottom_strip 10.8
for {set step 0} {round(($bottom_strip + $port_height - 2.16) * 1000) % 8640 != 0} {incr step} {
  if {$step == 16} {
    error "floorplan: no bottom strip puts a partition of [format %.3f $port_height] um on the track phase"
  }
  set bottom_strip [expr {$bottom_strip + 0.54}]
}

set die_width [expr {2 * $strip + 5 * $port_width + 4 * $channel}]
set bottom_top [expr {$bottom_strip + $port_height}]
set short_y [expr {$bottom_top + $spine}]
set die_height [expr {$short_y + $port_height + $strip_y}]
set notch_x [expr {$strip + 3 * $port_width + 2 * $channel + $strip}]

# Take the notch down to 7 um above the upright header SRAMs' halo. The
# shared logic spreads beside them, and the die loses 4,500 um2 that only
# that logic used.
set data_y [expr {$bottom_top + $access}]
set header_y [expr {$data_y + $data_height + 2 * $halo_y}]
set notch_depth 82.5
set notch_y [expr {$die_height - $notch_depth}]
if {$notch_y < $header_y + $header_height + $halo_y + $margin} {
  error "floorplan: the header SRAMs reach into the notch"
}
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, partition %.3f x %.3f um" \
        $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $port_width $port_height]

# Make the notched outline and its rows
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
               [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
               [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
               $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Place the partitions: the long arm along the bottom, u_port0 at its far
# end, and the short arm mirrored about the x axis along the top
set port_x {}
for {set index 0} {$index < 5} {incr index} {
  lappend port_x [expr {$strip + $index * ($port_width + $channel)}]
}
foreach name $long_arm x $port_x {
  place_macro -macro_name $name -location [list $x $bottom_strip] -orientation R0
}

foreach name $short_arm x [lrange $port_x 0 2] {
  place_macro -macro_name $name -location [list $x $short_y] -orientation MX
}

# Place each pair beside its partition with the pins facing the controller
# between the two macros. Each macro stands 1.296 um out over the channel,
# which leaves 4.32 um between neighbouring pairs and widens the gap to
# 25.948 um for the 1,048 SRAM pins and the partition's 1,024 data wires
# that meet there.
set overhang 1.296
set short_data_y [expr {$short_y - $access - $data_height}]
foreach index {0 1 2 3 4 5 6 7} {
  if {$index < 5} {
    set x [lindex $port_x $index]
    set y $data_y
  } else {
    set x [lindex $port_x [expr {$index - 5}]]
    set y $short_data_y
  }
  set macro0 u_pair$index.u_sram0.u_macro
  set macro1 u_pair$index.u_sram1.u_macro
  place_macro -macro_name $macro0 -location [list [expr {$x - $overhang}] $y] -orientation MY
  place_macro -macro_name $macro1 -location [list [expr {$x + $port_width - $data_width + $overhang}] $y] -orientation R0
}

# Keep the shared logic out of the access row under the notch, where it
# crowded the pins of u_port3 and u_port4 (a trial route asked for 142% there).
# The blockage is soft, so repair may still put buffers in the row.
set block [ord::get_db_block]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$notch_x - $strip}]] [ord::microns_to_dbu $bottom_top] \
                [ord::microns_to_dbu [expr {$die_width - $margin}]] [ord::microns_to_dbu $data_y]]
$blockage setSoft

# Keep cells out of the mouths of the access rows and the corridor beside
# the pair next to the notch. Every wire between its gap and the shared logic
# passes its inner macro's corners there, and with cells placed in them the
# router left over a hundred shorts at those corners.
set mouth_x [expr {[lindex $port_x 2] + $port_width - $data_width + $overhang}]
set short_top [expr {$short_data_y + $data_height}]
foreach {low high} [list $bottom_top $data_y [expr {$data_y + $data_height}] $short_data_y $short_top $short_y] {
  set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$mouth_x - 8.0}]] [ord::microns_to_dbu $low] \
               [ord::microns_to_dbu [expr {$mouth_x + 8.0}]] [ord::microns_to_dbu $high]]
  $mouth setSoft
}

# Place the header SRAMs upright under the notch, facing their queue
# manager between them. They cannot turn, because their pins are on M4.
set controller_gap 34.56
set notch_middle [expr {($notch_x + $die_width) / 2}]
set header0 u_hdrq0.u_sram.u_macro
set header1 u_hdrq1.u_sram.u_macro
place_macro -macro_name $header0 -location [list [expr {$notch_middle - $controller_gap / 2 - $header_width}] $header_y] -orientation MY
place_macro -macro_name $header1 -location [list [expr {$notch_middle + $controller_gap / 2}] $header_y] -orientation R0

# Put each CHI pin on the die edge straight out from its partition pin
set index 0
foreach name [concat $long_arm $short_arm] {
  set inst [[ord::get_db_block] findInst $name]
  set edge_y [expr {$index < 5 ? 0 : $die_height}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match chi_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set port chi[string range $name 6 end]_[string range $pin 4 end]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $edge_y] -force_to_die_boundary
  }
  incr index
}

# Put each chain's scan pins on the outer edge, in the gap just left of its
# partition, since chain k ends in u_portk. At the notch, the far end of
# u_port0's chain missed the functional output budget by 205 ps.
set index 0
foreach name [concat $long_arm $short_arm] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set edge_y [expr {$index < 5 ? 0 : $die_height}]
  set gap_x [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}]
  place_pin -pin_name scan_in\[$index\] -layer M5 -location [list [expr {$gap_x - 0.5}] $edge_y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$index\] -layer M5 -location [list [expr {$gap_x + 0.5}] $edge_y] -force_to_die_boundary
  incr index
}

# Put the clock root, replay link, register port and test control pins on
# the notch's bottom edge, core_clk at the corner
set notch_pins [port_bits {core_clk scan_clk test_mode scan_en core_rst_n eib_clk
  rpl_tx_* rpl_rx_* reg_clk csr_rst_n csr_req csr_write csr_addr* csr_wdata* csr_ack csr_rdata*}]
place_pin_row $notch_pins {M3 M5} [expr {$notch_x + 0.5}] [expr {$die_width - 1.0}] $notch_y inner

# Cut rows around the macros and partitions, and insert taps. Row pieces
# under 14 um would get no tap, so the side strips, the channels between
# partitions and pairs, and the strip beside u_port7 keep no rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Swap flops for scan flops before placement sees them
swap_scan_flops $scan_twins scan_en

# Put the clock generator's flops back to plain flops, so that no chain passes them.
# The two dividers clock at the root and are bypassed in shift mode; on a chain, each
# would launch shift data at the root into a flop at the tree's leaves. The stop
# sequencer clears itself in shift mode, which shift data would undo, so the reset
# that follows shift mode could skip its divider stop.
set block [ord::get_db_block]
set clock_flops {}
foreach inst [$block getInsts] {
  if {[string match "u_clkgen.*" [$inst getName]] && [string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend clock_flops [$inst getName]
  }
}
if {[llength $clock_flops] != 9} {
  error "floorplan: found [llength $clock_flops] clock generator flops, not 9: $clock_flops"
}
foreach name $clock_flops {
  set inst [$block findInst $name]
  set scan_master [[$inst getMaster] getName]
  set plain [lindex $scan_twins [expr {[lsearch -exact $scan_twins $scan_master] - 1}]]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $plain] $name]
  foreach pin {D CLK QN} net $nets {
    [$inst findITerm $pin] connect $net
  }
}
puts "floorplan: clock generator flops kept out of the chains: $clock_flops"

save_stage 1_floorplan
