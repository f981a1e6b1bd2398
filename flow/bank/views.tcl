# Bank timing view of one corner

# Extract the routed wires and read the constraints on them
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints

# Write the Liberty view of the loaded corner
set view [dict get {SS slow TT typical FF fast} $corners]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib

# Write the mean clock arrival at the registers, which the top's tree is balanced against
# The view's clock tree paths give only the earliest and latest register, whose middle can lie off the mean.
set mean [mean_clock_arrival clk]
set figure [open $out/${design}_$view.clock w]
puts $figure [format "mean_register_clock_arrival_ps %.2f" $mean]
close $figure
set saved 1
puts [format "views: wrote %s, mean register clock arrival %.1f ps" $out/${design}_$view.lib $mean]
