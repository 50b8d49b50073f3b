# Ballet-CSA top, functional mode

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]

# Divided clocks
# Created on the outputs of the dividers' bypass muxes in the clock generator, found
# by the nets that they drive. A clock that starts at a divider flip-flop's own output
# stops the clock tree builder.
set half_root [get_pins -of_objects [get_nets u_clkgen.u_half_mux.clk_out] -filter "direction == output"]
create_generated_clock -name half_clk -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 2 $half_root

set quarter_root [get_pins -of_objects [get_nets u_clkgen.u_quarter_mux.clk_out] -filter "direction == output"]
create_generated_clock -name quarter_clk -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 4 $quarter_root

# quarter_clk forwarded on the port eib_clk
create_generated_clock -name eib_clk -source $quarter_root -master_clock quarter_clk \
    -divide_by 1 [get_ports eib_clk]

# reg_clk
create_clock -name reg_clk -period 20000 [get_ports reg_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks half_clk]
set_clock_uncertainty -setup 150 [get_clocks {quarter_clk eib_clk}]
set_clock_uncertainty -setup 600 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only, so they take a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Test control
# Hold test_mode low, so that the root mux passes core_clk, the bypass muxes pass
# the dividers and the reg_clk mux passes reg_clk.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flip-flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports chi* -filter "direction == output"]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# CHI ports
set core [at_mean_arrival core_clk]
set chi_in [get_ports chi* -filter "direction == input"]
set chi_out [get_ports chi* -filter "direction == output"]
set_input_delay {*}$core -max 500 $chi_in
set_input_delay {*}$core -min 0 $chi_in
set_output_delay {*}$core -max 560 $chi_out
set_output_delay {*}$core -min 0 $chi_out

# Reset
# core_rst_n is sampled on core_clk and is given the CHI input budget.
set_input_delay {*}$core -max 500 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# Replay link
# Every rpl_ signal is timed against eib_clk at the EIB, which is quarter_clk forwarded,
# so the budgets count from quarter_clk's mean arrival.
set quarter [at_mean_arrival quarter_clk]
set rpl_in [get_ports rpl_* -filter "direction == input"]
set rpl_out [get_ports rpl_* -filter "direction == output"]
set_input_delay {*}$quarter -max 2500 $rpl_in
set_input_delay {*}$quarter -min 0 $rpl_in
set_output_delay {*}$quarter -max 2750 $rpl_out
set_output_delay {*}$quarter -min 0 $rpl_out

# Register port
set register [at_mean_arrival reg_clk]
set csr_in [get_ports csr_* -filter "direction == input"]
set csr_out [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$register -max 8000 $csr_in
set_input_delay {*}$register -min 0 $csr_in
set_output_delay {*}$register -max 10000 $csr_out
set_output_delay {*}$register -min 0 $csr_out

# Register port crossings
# The request and the acknowledge pass between reg_clk and quarter_clk through
# two-stage synchronizers, and the command and read data are held while they cross.
# Each crossing is bounded to 5 ns from launch to capture, and has no hold check
# because the two clocks keep no phase.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks reg_clk] -to [get_clocks quarter_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks quarter_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks quarter_clk]
set_false_path -hold -from [get_clocks quarter_clk] -to [get_clocks reg_clk]

# Scan ports
# In this mode the scan ports carry nothing that is read: scan_clk stops at the root
# and reg_clk muxes and scan_in at the scan flip-flops, and scan_out shows the last
# register of each chain. They are held to a fifth of the core_clk period so that no
# path is left without a bound.
set scan_inputs [get_ports {scan_clk scan_in*}]
set_input_delay {*}$core -max 250 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
