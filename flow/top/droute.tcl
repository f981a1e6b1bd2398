# Top level detailed route and fill

read_bank_views
keep_port_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated
# Signal wires start at M2, as in the bank. Routed on M1, a net's stubs beside a cell's own M1 pin widened the
# metal around the cell's V0, which the kit's deck marks as V0.M1.AUX.3 (top route 5's sign-off).
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Route in detail up to M7
detailed_route -output_drc $out/route_drc.rpt {*}$route_options -verbose 1

# Repair timing and limits on extracted wires, routing each round again
# The top routing layer set by the first route stays in force for these rounds. With the default rounds the
# repair stops where setup misses by over a tenth of the period after the first route (RCX-0970), as it did at
# -148.7 ps on top route 12 with its deeper clock tree; with rounds for any gain that route closed in two.
repair_routed_thorough 0 $repair_hold_margin $platform_dir/rcx_patterns.rules $out/route_drc.rpt
puts [format "droute: after the repair setup %.1f ps, hold %.1f ps, %d slew violations" [sta::worst_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Route once more, since extraction drops the router's patches
detailed_route -output_drc $out/route_drc.rpt {*}$route_options -verbose 1

# Fill every gap in the rows and join the fillers' supplies
# Decap cells are left out, since placed after routing they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
