# Bank first global placement

# Place for wire length, to order the scan chains by location
global_placement -density $placement_density -random_seed $placement_seed
