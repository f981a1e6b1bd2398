# Bank partition, functional mode, B0 stepping

# A0 constraints of the mode
source constraints/bank_func.sdc

# B0 margins
set_clock_uncertainty -hold 10 [all_clocks]

# The 80 ps limit binds data paths alone, as the B0 figure does, and clock pins keep the A0 limit of the frozen
# trees. Note that sign-off's timer counts the pins of a propagated tree as data and holds them to 80 ps too.
set_max_transition -data_path 80 [all_clocks]
