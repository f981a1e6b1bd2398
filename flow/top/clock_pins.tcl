# Top level clock pin slews on the routed layout, with the bank's final views
# The later stepping holds every net to 80 ps, clock nets included, and keeps the clock trees as they are built
# here. On top route 13 the own clock figures found one of the top's clock pins over 80 ps at SS,
# clkbuf_12_1_0_clk/A at 84.8 ps, on a two-load net of 211 um behind a BUFx8; the others over 80 ps were the
# banks' SRAM clock pins, which the bank's own clock pin stage resizes. Resized here, after the routed repair and
# on its extracted wires, only the resized tree cells and their nets change. Fill is taken out first, so that a
# larger buffer finds room beside its place, and put back after.
# The aim is 78 ps, not the bank's 72: at 72 ps the stage also took clkbuf_4_2__f_clk (77.4 ps at
# clkbuf_leaf_4_clk/A) to BUFx12f, and the earlier clock at the L1 gather's west main_q registers cost 22 ps of
# setup (+13.6 to -8.5 ps by the tool's timer); the routed repair after it won back only to -0.0 ps (top route 14).
# The stage's first version routed the resized driver's net again on M4 to M7, and the router took 244 um where the
# tree had 211 um, mostly on M6 and M7: clkbuf_12_1_0_clk/A read 93.4 ps after the stage against 69.2 ps on the old
# wires. Held to M6 and M7, the net keeps its length. BUFx10 is offered between BUFx8 and BUFx12f, since the
# smallest change of drive that meets the aim moves that branch's latency least (top route 15).
source flow/clock_pins.tcl
set clock_pin_aim 78
set clock_pin_max_move 2
set clock_pin_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_pin_layers M6-M7

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Time the routed wires at both corners
extract_for_timing $platform_dir/rcx_patterns.rules
puts [format "clock pins: before the stage setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]

# Resize, legalize and route again, with the fill out
remove_fillers
set resized [repair_clock_pin_slews $clock_pin_aim $clock_pin_buffers $clock_pin_max_move \
    $route_options $out/clock_pins_drc.rpt $clock_pin_layers]
set markers [own_markers $out/clock_pins_drc.rpt "clock pins"]
puts "clock pins: $markers router markers left"
if {$markers} { error "clock pins: the router left $markers markers" }

# Time the new wires, and check the resized drivers' nets on them
extract_for_timing $platform_dir/rcx_patterns.rules
puts [format "clock pins: after the stage setup %.1f ps, hold %.1f ps, %d slew violations" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
foreach name $resized {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    set slew [clock_net_slew $net]
    puts [format "clock pins: %s drives %s, worst pin %.1f ps on the new wires" $name [get_full_name $net] $slew]
    if {$slew > $clock_pin_aim} { error "clock pins: [get_full_name $net] is over $clock_pin_aim ps after routing" }
}

# Fill every gap in the rows again and join the fillers' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
