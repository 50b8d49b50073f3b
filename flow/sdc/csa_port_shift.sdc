# Port partition, scan shift mode

# scan_clk
# In shift mode the top bypasses the dividers, so all three clock ports carry the
# tester's scan_clk.
# Layout repair may set ::shift_pin_skew to a hold margin in ps between the three
# ports: the top's three trees reach a partition's ports apart in this mode too,
# and flat timing of run F3 read shift hold inside a partition 30 ps worse than the
# partition alone. Each port then gets a clock of its own, held that margin apart.
# Sign-off leaves the variable unset and times the one scan_clk.
if {[info exists ::shift_pin_skew]} {
    create_clock -name scan_clk -period 10000 [get_ports core_clk]
    create_clock -name scan_half_clk -period 10000 [get_ports half_clk]
    create_clock -name scan_quarter_clk -period 10000 [get_ports quarter_clk]
} else {
    create_clock -name scan_clk -period 10000 [get_ports {core_clk half_clk quarter_clk}]
}

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::shift_pin_skew]} {
    foreach from {scan_clk scan_half_clk scan_quarter_clk} {
        foreach to {scan_clk scan_half_clk scan_quarter_clk} {
            if {$from ne $to} {
                set_clock_uncertainty -hold $::shift_pin_skew -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test control
# Hold test_mode high, as the top does in shift mode.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Timing views are written without the drivers, as in functional mode.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
# The chains pass between the top's registers and the partitions, and each side
# takes a fifth of the scan period.
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Other ports
# Only the chains matter in this mode. The other ports are held to the same budgets,
# so that no path is left without a bound.
set other_in [get_ports {chi_* spn_dn_* cfg_* core_rst_n half_rst_n quarter_rst_n} -filter "direction == input"]
set other_out [get_ports {chi_* spn_up_* sts_*} -filter "direction == output"]
set_input_delay {*}$scan -max 2000 $other_in
set_input_delay {*}$scan -min 0 $other_in
set_output_delay {*}$scan -max 2000 $other_out
set_output_delay {*}$scan -min 0 $other_out
