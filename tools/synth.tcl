# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

puts "synth: $top into $out"

# Read the standard cells, then the macros
# The first library sets the time unit (ps), so the macros come last.
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

set_thread_count $env(SYNTH_THREADS)

# Keep every register of the RTL
# Registers that are constant or equal from reset on would otherwise be dropped or
# joined, and the sign-off comparison with the RTL cannot follow that.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the sources
set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)
set_reset_inputs $env(SYNTH_RESETS)

# Keep the names of the divided clock nets
# The constraints find the bypass mux outputs by these nets, in synthesis and in layout.
foreach name {u_clkgen.u_half_mux.clk_out u_clkgen.u_quarter_mux.clk_out u_clkgen.u_core_mux.clk_out} {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
        set_dont_touch $net
    }
}

# Read the constraints of the main mode
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# Write the netlist and the reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv

puts "synth: wrote $out/synth.v"
