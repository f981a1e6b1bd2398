# Top level output margin and hold on the routed layout
# Flat timing takes the output ports' reference from every register of the die, which is a gated register inside
# a bank, whose early arrival lies about 45 ps before the mean and shares only the trunk with the strip's
# registers. The top alone takes a strip register that shares most of the tree with the launching register. On top
# route 14 the top alone met sch_error_valid by 27.5 ps, 48.4 ps of it clock reconvergence, where flat timing
# missed it. The stage therefore repairs the top's outputs against their budgets plus flat_output_margin. It runs
# on the routed layout, after the clock pin stage, so that the placement, trees and other wires stay as they are.
# The same reference costs the outputs' hold: in the flat run of the B0 round on route 15 the reference register
# of sch_error_valid had its clock about 66 ps after the launching strip register at FF, and shared only the trunk
# with it, so the output missed hold by 4.4 ps at 10 ps of uncertainty, where sign-off of the top alone met it by
# 51.5 ps (top_eco_b0_6): flat timing asks about 56 ps more of the outputs' hold. The stage therefore also repairs
# the outputs' hold against flat_output_hold_margin. A margin of 110 ps, tried first, took 2,983 hold buffers.
# The same repair holds hold at closure_hold_margin, 5 ps over the flow's repair_hold_margin, since this session's
# timer read port nets higher than sign-off: about 0.4 ps on route 15, and on route 17, repaired to 12 ps, eight
# rf_spill_data inputs kept 9.7 to 10.0 ps by the sign-off parasitics where the stage read at least 11.9 ps.
# The outputs' own nets are repaired against closure_slew_aim, below the 80 ps that the specification asks of port
# nets, since l1_req_data[48] reached 81.5 ps at sign-off on route 15. The aim holds in this session alone. It is
# not set on all data nets: on route 15 that aim (72 ps) had the repair insert 1,598 buffers and resize 1,559
# cells, which put a chain of buffers on a crossing path into the AXI registers and left setup at -386 ps.
set flat_output_margin 60
set flat_output_hold_margin 60
set closure_hold_margin 15
set closure_slew_aim 76

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Time the routed wires
remove_fillers
extract_for_timing $platform_dir/rcx_patterns.rules
puts [format "closure: before the stage setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Add the margins to the output budgets of the clk domain
set core_clock [at_mean_arrival clk]
foreach {prefix budget} {rf_ 445 sch_ 500 l1_ 610} {
    set outputs [get_ports $prefix* -filter "direction == output"]
    set_output_delay {*}$core_clock -max [expr {$budget + $flat_output_margin}] $outputs
    set_output_delay {*}$core_clock -min [expr {-$flat_output_hold_margin}] $outputs
}
puts [format "closure: with %d ps of output margin setup %.1f ps, with %d ps of output hold margin hold %.1f ps" \
    $flat_output_margin [sta::worst_slack -max] $flat_output_hold_margin [sta::worst_slack -min]]

# Aim the outputs' nets below the port nets' limit
set_max_transition $closure_slew_aim [all_outputs]
puts [format "closure: %d pins over the aim of %d ps" [sta::max_slew_violation_count] $closure_slew_aim]

# Repair setup against the margin and hold, routing each round again
repair_routed_thorough 0 $closure_hold_margin $platform_dir/rcx_patterns.rules $out/closure_drc.rpt
puts [format "closure: after the repair setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Route once more, since extraction drops the router's patches
detailed_route -output_drc $out/closure_drc.rpt {*}$route_options -verbose 1
set markers [own_markers $out/closure_drc.rpt "closure"]
puts "closure: $markers router markers left"
if {$markers} { error "closure: the router left $markers markers" }

# Time the result against the budgets alone
extract_for_timing $platform_dir/rcx_patterns.rules
constrain_propagated
puts [format "closure: against the budgets setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Fill every gap in the rows again and join the fillers' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
