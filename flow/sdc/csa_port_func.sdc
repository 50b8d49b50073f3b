# Port partition, functional mode

# Clocks
# The top divides half_clk and quarter_clk from core_clk, so the three clocks enter
# with their rising edges aligned.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name half_clk -period 2500 [get_ports half_clk]
create_clock -name quarter_clk -period 5000 [get_ports quarter_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks half_clk]
set_clock_uncertainty -setup 150 [get_clocks quarter_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold every crossing between the three clocks to 48 ps more. At the top their
# trees share only the root, and the 5% OCV on about 400 ps of separate tree at
# SS, with up to 10 ps left between them at the partition's pins, takes about
# 50 ps from a crossing's hold that the partition alone does not see. With 40 ps
# more, run F3's crossing table still read 0.4 ps of hold missing at FF in one
# partition, so 8 ps more stands for the pins that the top leaves further apart.
set_clock_uncertainty -hold 56 -from [get_clocks core_clk] -to [get_clocks {half_clk quarter_clk}]
set_clock_uncertainty -hold 56 -from [get_clocks half_clk] -to [get_clocks {core_clk quarter_clk}]
set_clock_uncertainty -hold 56 -from [get_clocks quarter_clk] -to [get_clocks {core_clk half_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test control
# Hold test_mode low, as the top does outside scan test.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views of the partition are written without the drivers, because the driver's
# delay would be counted into every arc of the view. Set ::timing_views to 1 for that.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# CHI ports
# The top's budgets (500 ps in, 560 ps out) count at the die edge. The partition adds
# what lies between: the top's port buffer (44 ps for a BUFx2 at SS) and up to 60 um of
# wire to the partition's pin (10 ps), 57 ps with the 5% derate, rounded to 60 ps.
set core [at_mean_arrival core_clk]
set chi_in [get_ports chi_* -filter "direction == input"]
set chi_out [get_ports chi_* -filter "direction == output"]
set_input_delay {*}$core -max 560 $chi_in
set_input_delay {*}$core -min 0 $chi_in
set_output_delay {*}$core -max 620 $chi_out
set_output_delay {*}$core -min 0 $chi_out

# Domain resets
# Each comes from a register of the top's reset controller in its own clock, and
# takes half of that clock's period.
set_input_delay {*}$core -max 625 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

set half [at_mean_arrival half_clk]
set_input_delay {*}$half -max 1250 [get_ports half_rst_n]
set_input_delay {*}$half -min 0 [get_ports half_rst_n]

set quarter [at_mean_arrival quarter_clk]
set_input_delay {*}$quarter -max 2500 [get_ports quarter_rst_n]
set_input_delay {*}$quarter -min 0 [get_ports quarter_rst_n]

# Spine
# Registered at both ends, so each side takes half of the half_clk period.
set spine_in [get_ports spn_dn_*]
set spine_out [get_ports spn_up_*]
set_input_delay {*}$half -max 1250 $spine_in
set_input_delay {*}$half -min 0 $spine_in
set_output_delay {*}$half -max 1250 $spine_out
set_output_delay {*}$half -min 0 $spine_out

# Configuration and status
# Registered at both ends, in the top's register file, so each side takes half of the
# quarter_clk period.
set_input_delay {*}$quarter -max 2500 [get_ports cfg_*]
set_input_delay {*}$quarter -min 0 [get_ports cfg_*]
set_output_delay {*}$quarter -max 2500 [get_ports sts_*]
set_output_delay {*}$quarter -min 0 [get_ports sts_*]

# Scan ports
# In this mode the scan ports carry nothing that is read: scan_in stops at the scan
# flip-flops, and scan_out shows the last register of each chain. They are held to a
# fifth of the core_clk period so that no path is left without a bound.
set_input_delay {*}$core -max 250 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
