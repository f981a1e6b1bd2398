# Top level detailed route and fill

read_bank_views
keep_port_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated

# Route in detail from M2 to M7
# M1 wires beside a cell's M1 pin widen the metal over its V0 (rule V0.M1.AUX.3), so the pins are reached from M2.
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
detailed_route -output_drc $out/route_drc.rpt {*}$route_options -verbose 1

# Repair timing and limits on extracted wires, routing each round again
# The top routing layer set by the first route stays in force for these rounds.
# Setup keeps 10 ps in hand, since sign-off's extraction read the routed top about 6 ps slower (top_signoff_4).
repair_routed $repair_setup_margin $repair_hold_margin $platform_dir/rcx_patterns.rules $out/route_drc.rpt
puts [format "droute: after the repair setup %.1f ps, hold %.1f ps, %d slew violations" [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Repair slew on the extracted wires, where routes ran longer than their estimates
extract_for_timing $platform_dir/rcx_patterns.rules
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
detailed_placement
global_route -end_incremental
puts [format "droute: after the slew repair setup %.1f ps, hold %.1f ps, %d slew violations" [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Route once more, since extraction drops the router's patches
detailed_route -output_drc $out/route_drc.rpt {*}$route_options -verbose 1

# Fill every gap in the rows and join the fillers' supplies
# Decap cells are left out, since placed after routing they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
