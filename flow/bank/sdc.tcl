# Bank constraints as plain SDC

# Extract the routed wires and read the constraints on them
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints

# Write the constraints with the reference pins that the port budgets chose
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)
    puts "sdc: wrote $::env(SDC_OUT)"
}

# Write the worst slack of the loaded corner
set slack [open $::env(SDC_SLACK) w]
puts $slack [format "setup %.4f" [sta::worst_slack -max]]
puts $slack [format "hold %.4f" [sta::worst_slack -min]]
close $slack
set saved 1
puts [format "sdc: worst setup slack %.4f ps, hold %.4f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
