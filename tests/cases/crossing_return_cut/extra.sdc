# An exception that takes every path from half_clk to core_clk out of timing
set_false_path -from [get_clocks half_clk] -to [get_clocks core_clk]
