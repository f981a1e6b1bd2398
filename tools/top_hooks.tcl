# Layout tool hooks of the top level alone
# The bank's flow does not read this file, so a change here rebuilds only the top.

# Build the clock tree with bounds on skew, on slew at the registers and on the longest wire between two of
# the tree's cells
proc build_clock_tree_with_longest_wire {root_buffer buffers max_skew max_slew longest_wire} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
        -distance_between_buffers $longest_wire
}

# Repair setup and hold on extracted wires, routing each round again, with rounds for any gain and the extra
# rounds for misses that are closing
proc repair_routed_thorough {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
        -extract_args "-ext_model_file $rules" -route_args "-output_drc $drc_report"
}

# Bound the routed length of one net, in um, for the routers that follow
proc bound_net_length {net length} {
    set_net_routing -max_length $length $net
}

# Keep one net's wires to a range of routing layers, such as M5-M7, for the routers that follow
proc route_net_on_layers {net layers} {
    set_net_routing -layers $layers $net
}
