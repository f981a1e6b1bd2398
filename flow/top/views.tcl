# Top timing view of one corner

# Read the banks' view of the same corner, extract the routed wires and read the constraints on them
read_bank_views
extract_for_timing $platform_dir/rcx_patterns.rules
constrain_propagated 0

# Write the Liberty view of the loaded corner
set view [dict get {SS slow TT typical FF fast} $corners]
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
set saved 1
puts "views: wrote $out/${design}_$view.lib"
