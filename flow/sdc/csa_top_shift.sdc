# Ballet-CSA top, scan shift mode

# scan_clk
# The root mux puts scan_clk in place of core_clk and the bypass muxes pass it on, so
# it reaches every register behind the clock generator. The reg_clk mux puts it in
# place of reg_clk at the register port, so every register shifts from this one port.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# eib_clk forwards scan_clk through the bypass muxes in this mode, so it is a clock
# to the EIB and not data: it is declared as scan_clk's generated clock and gets no
# output budget. A budget would time the forwarded edge as data against scan_clk
# and report its insertion delay as a hold miss.
create_generated_clock -name eib_clk -source [get_ports scan_clk] -divide_by 1 [get_ports eib_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Test control
# Hold test_mode high, so that the root and reg_clk muxes pass scan_clk and the bypass
# muxes pass the root clock, which takes the dividers out of the clock paths.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports chi* -filter "direction == output"]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
# The tester launches and strobes each chain within a fifth of the scan period.
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Other ports
# Only the chains matter in this mode. The other ports, core_clk and reg_clk among them,
# are held to the same budgets, so that no path is left without a bound.
set other_in [get_ports {chi* rpl_* csr_* core_rst_n core_clk reg_clk} -filter "direction == input"]
set other_out [get_ports {chi* rpl_* csr_*} -filter "direction == output"]
set_input_delay {*}$scan -max 2000 $other_in
set_input_delay {*}$scan -min 0 $other_in
set_output_delay {*}$scan -max 2000 $other_out
set_output_delay {*}$scan -min 0 $other_out
