# Bank detailed route

# Route every net on the tracks
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Read the constraints on extracted wires and free the scan enable for hold repair
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints
pad_north_hold
unset_case_analysis [get_ports $scan_enable_port]

# Repair on extracted wires at both corners, routing each round again
repair_routed $repair_setup_margin $repair_hold_margin $platform_dir/rcx_patterns.rules $out/route_drc.rpt

# Count the markers that are left
set markers [llength [regexp -all -inline -line {^violation type} [read [open $out/route_drc.rpt]]]]
puts "detailed route: $markers markers left"
