source constraints/kamchatka/func.sdc

# no path of 10 ns meets an uncertainty of 8 ns
set_clock_uncertainty -setup 8.0 [get_clocks clk]
