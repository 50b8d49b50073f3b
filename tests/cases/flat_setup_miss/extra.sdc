# A core_clk setup uncertainty of 400 ps, which the partition's worst paths cannot meet
set_clock_uncertainty -setup 400 [get_clocks core_clk]
