# Top level, functional mode, with 8 ps of hold uncertainty, short of the B0 figure
source constraints/top_func.sdc
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
set_max_transition 80 [current_design]
