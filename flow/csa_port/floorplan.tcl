# Port partition floorplan

source [file dirname [info script]]/setup.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# Size the core for 58% once every flop has become a scan flop. The width
# is fixed by the row of five partitions at the top, so the height follows,
# rounded to the nearest whole row. Rounding up let a few more cells add a
# row to every partition and to the top's outline, whose routing then failed.
set utilization 0.58
set width 89.856
set margin 0.54
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {($cell_area + $scan_growth) / $utilization / $core_width}]
set core_height [expr {round($core_height / 0.54) * 0.54}]
set height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, partition %.3f x %.3f um" \
        $cell_area $scan_growth $width $height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Place CHI pins on the outer (bottom) edge, one group per channel
set chi_in {
  chi_rxlinkactivereq chi_rxlinkactiveack
  chi_rxreqflitv chi_rxreqflit* chi_rxreqlcrdv
  chi_rxrspflitv chi_rxrspflit* chi_rxrsplcrdv
  chi_rxdatflitv chi_rxdatflit* chi_rxdatlcrdv
}
set chi_out {
  chi_txlinkactivereq chi_txlinkactiveack
  chi_txrspflitv chi_txrspflit* chi_txrsplcrdv
  chi_txsnpflitv chi_txsnpflit* chi_txsnplcrdv
  chi_txdatflitv chi_txdatflit* chi_txdatlcrdv
}
place_pin_row [port_bits [concat $chi_in $chi_out]] {M3 M5} 1.0 [expr {$width - 1.0}] 0

# Place spine pins on the inner (top) edge: macro 0's traffic on the left,
# macro 1's on the right, and the controller's in the middle around the clocks
set spine_left {spn_up_wr0_valid spn_up_wr0_line* spn_up_wr0_data* spn_dn_rd_data0*}
set spine_middle_left {spn_up_rd_valid spn_up_rd_line* spn_dn_rd_valid
  spn_up_hdr_valid spn_up_hdr* spn_dn_hcrd spn_dn_hold
  cfg_* sts_* core_rst_n half_rst_n quarter_rst_n}
set clocks {core_clk half_clk quarter_clk}
set spine_middle_right {test_mode scan_en scan_in* scan_out*
  spn_up_rdy_* spn_up_reply_taken* spn_dn_ntf_valid spn_dn_ntf* spn_dn_drn_*}
set spine_right {spn_dn_rd_data1* spn_up_wr1_valid spn_up_wr1_line* spn_up_wr1_data*}
set left_pins [port_bits [concat $spine_left $spine_middle_left]]
set right_pins [port_bits [concat $spine_middle_right $spine_right]]
set middle [expr {$width / 2}]
set clock_gap 1.0
set pin_pitch [expr {($width - 2.0 - 2 * $clock_gap) / ([llength $left_pins] + [llength $right_pins])}]
set left_end [expr {1.0 + [llength $left_pins] * $pin_pitch}]
place_pin_row $left_pins {M3 M5} 1.0 $left_end $height
place_pin_row $right_pins {M3 M5} [expr {$left_end + 2 * $clock_gap}] [expr {$width - 1.0}] $height
place_pin_row $clocks {M5} [expr {$left_end + 0.2}] [expr {$left_end + 2 * $clock_gap - 0.2}] $height

# Insert a tap every 25 um, inside the kit's 30 um reach
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Swap flops for scan flops before placement sees them
swap_scan_flops $scan_twins scan_en

save_stage 1_floorplan
