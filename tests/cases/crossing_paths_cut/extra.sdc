# Exceptions that take every path between core_clk and half_clk out of timing
set_false_path -from [get_clocks core_clk] -to [get_clocks half_clk]
set_false_path -from [get_clocks half_clk] -to [get_clocks core_clk]
