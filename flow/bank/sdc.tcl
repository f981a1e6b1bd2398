# Bank constraints as plain SDC

# Extract the routed wires and read the constraints on them
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints

# Write the constraints with the reference pins that the port budgets chose
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)
    puts "sdc: wrote $::env(SDC_OUT)"
}

# Write the worst setup, hold and transition slack of the loaded corner
# The transition slack shows a limit that the written file lost, which the path slacks would not.
set slack [open $::env(SDC_SLACK) w]
puts $slack [format "setup %.4f" [sta::worst_slack -max]]
puts $slack [format "hold %.4f" [sta::worst_slack -min]]
puts $slack [format "transition %.4f" [sta::max_slew_check_slack]]
close $slack
set saved 1
puts "sdc: worst slack [join [split [string trim [read [open $::env(SDC_SLACK)]]] \n] {, }] ps"
