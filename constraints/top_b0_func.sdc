# Top level, functional mode, B0 stepping

# A0 constraints of the mode
source constraints/top_func.sdc

# B0 margins
set_clock_uncertainty -hold 10 [all_clocks]
# Crossings keep the 25 ps of pin skew between clk and aclk on top of the raised margin.
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 35 -from [get_clocks aclk] -to [get_clocks clk]

# The 80 ps limit binds data paths alone, as the B0 figure does, and clock pins keep the A0 limit of the frozen
# trees. Note that sign-off's timer counts the pins of a propagated tree as data and holds them to 80 ps too.
set_max_transition -data_path 80 [all_clocks]
