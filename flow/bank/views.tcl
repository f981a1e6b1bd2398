# Bank timing view of one corner

# Extract the routed wires and read the constraints on them
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints

# Write the Liberty view of the loaded corner
set view [dict get {SS slow TT typical FF fast} $corners]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
set saved 1
puts "views: wrote $out/${design}_$view.lib"
