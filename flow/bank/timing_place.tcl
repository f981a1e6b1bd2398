# Bank timing-driven placement

# Place again with the chains, weighting nets by slack
global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# Legalize
detailed_placement
check_placement -verbose
