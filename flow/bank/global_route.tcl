# Bank global route

# Keep the router's M6 off the strip along the north pins
# The top drops onto the rf_ pins from M6. Bank wires on M6 over them would stand in the abstract as
# obstructions and leave those pins out of the top's reach. The abstract stage takes the blockage off again.
set die [$block getDieArea]
set pin_strip [odb::dbObstruction_create $block [$tech findLayer $band_layer] \
    [$die xMin] [expr {[$die yMax] - round($north_pin_strip * $units)}] [$die xMax] [$die yMax]]
$pin_strip setExceptPGNetsObstruction

# Route on the grid
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints on the routed estimates and free the scan enable for hold repair, as after the tree
read_constraints
pad_north_hold
unset_case_analysis [get_ports $scan_enable_port]
puts [format "global route: before repair setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair on the global routes at both corners and route the changes again
global_route -start_incremental
repair_slew_and_load $repair_slew_margin
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose

# Report timing and limits with the scan enable held as in the functional mode
estimate_parasitics -global_routing
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
puts [format "global route: setup %.1f ps, hold %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
