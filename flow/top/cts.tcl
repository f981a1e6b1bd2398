# Top level clock trees

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Price clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Build the clk and aclk trees
# Each bank's view carries its own insertion delay as a clock tree path on its clk pin. The builder counts
# it, so the strip's flops are balanced against the banks' internal flops rather than against their pins.
set_cts_config -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
build_clock_tree_with_longest_wire $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew $clock_longest_wire
set_propagated_clock [all_clocks]

# Time the tree against port budgets at its mean arrival
constrain_propagated
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Return the slow corner's clk arrival at a pin, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no clk arrival at $pin" }
    expr {($early + $late) / 2}
}

# Delay each bank's clk pin until the middle of its flops' arrivals meets the strip's mean at SS
set clk_mean [mean_clock_arrival clk SS]
set target [expr {$clk_mean - [bank_insertion $bank_lib]}]
for {set index 0} {$index < $bank_count} {incr index} {
    set instance [bank_instance $index]
    set pin "[$instance getName]/clk"
    lassign [[$instance findITerm clk] getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units - 2.0}]]
    set added 0
    while {[clock_arrival $pin] < $target - $clock_delay_step / 2.0 && $added < $clock_delay_stages} {
        set_dont_touch [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $pin] \
            -location $location -buffer_name bank_clock_delay_$index]
        estimate_parasitics -placement
        incr added
    }
    puts [format "cts: %s clk at %.1f ps after %d delay buffers, aim %.1f ps" [$instance getName] \
        [clock_arrival $pin] $added $target]
}

# Delay the aclk tree at its root until its flops' mean meets clk's
set port [$block findBTerm aclk]
lassign [$port getFirstPinLocation] found x y
set location [list [expr {double($x) / $units + 2.0}] [expr {double($y) / $units}]]
set added 0
while {[mean_clock_arrival aclk SS] < $clk_mean - $clock_delay_step / 2.0 && $added < $clock_delay_stages} {
    set_dont_touch [insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [[$port getNet] getName]] \
        -location $location -buffer_name aclk_delay]
    estimate_parasitics -placement
    incr added
}
puts [format "cts: aclk mean at %.1f ps after %d delay buffers, clk mean %.1f ps" [mean_clock_arrival aclk SS] \
    $added $clk_mean]

# Buffer the scan enable and repair slew with margin
repair_slew_and_load $repair_slew_margin

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Legalize, and even out the tree where the repairs moved its flops
detailed_placement
check_placement -verbose
estimate_parasitics -placement
even_clock_tree $clock_max_skew $clock_max_slew
detailed_placement
foreach clock {clk aclk} {
    foreach corner $corners {
        puts [format "cts: %s mean arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
