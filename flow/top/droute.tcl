# Top level detailed route and fill

read_bank_views
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail up to M7
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_routing_layer \
    -verbose 1

# Fill every gap in the rows and join the fillers' supplies
# Decap cells are left out, since placed after routing they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
