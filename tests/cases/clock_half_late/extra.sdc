# half_clk reaching the partition's pin 150 ps after core_clk, as from a long trunk
set_clock_latency -source 150 [get_clocks half_clk]
