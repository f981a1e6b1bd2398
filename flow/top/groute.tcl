# Top level global route

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated

# Route on the gcell grid
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair slew, setup and hold on the routes' parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
repair_failing_setup $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

# Repair slew again where the setup repair made cells smaller
repair_design -slew_margin $repair_slew_margin

# Legalize the repairs and route again
detailed_placement
check_placement -verbose
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
set report_parasitics global_routing
