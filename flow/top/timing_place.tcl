# Top level timing-driven placement

# Place again with the chains in, timing driven
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout, then setup, and slew again where the setup repair made cells smaller
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

# Legalize, so that the placement and the macros can be checked
detailed_placement
check_placement -verbose
