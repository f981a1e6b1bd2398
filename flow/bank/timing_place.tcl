# Bank timing-driven placement

# Place again with the chains, weighting nets by slack
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
