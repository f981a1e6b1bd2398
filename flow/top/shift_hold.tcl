# Top level hold repair in the shift mode

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the shift mode with the trees built
# The functional constraints bound the scan ports without a hold check, so paths from scan_in to the first
# flop of each chain are timed for hold only here.
constrain_propagated 0
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Repair hold at both corners and legalize
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose
puts [format "shift_hold: hold %.1f ps after repair" [sta::worst_slack -min]]
