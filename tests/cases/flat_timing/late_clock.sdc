# Functional constraints of the top with 900 ps of setup uncertainty on clk, which no path can meet
source constraints/top_func.sdc
set_clock_uncertainty -setup 900 [get_clocks clk]
