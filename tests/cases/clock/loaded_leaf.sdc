# Functional constraints of the top with 60 fF more on the leaf clock net of the L1 arbiter's skid registers
source constraints/top_func.sdc
set_load 60 [get_nets clknet_leaf_75_clk]
