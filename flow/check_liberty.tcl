# Liberty view read check

# Read the view alone and find its one cell
read_liberty $::env(CHECK_LIBERTY)
set cells [get_lib_cells -quiet */$::env(CHECK_CELL)]
if {[llength $cells] != 1} { error "liberty: no cell $::env(CHECK_CELL) in $::env(CHECK_LIBERTY)" }

# Count its pins
set pins [get_lib_pins -quiet */$::env(CHECK_CELL)/*]
if {![llength $pins]} { error "liberty: $::env(CHECK_CELL) in $::env(CHECK_LIBERTY) has no pins" }
puts "liberty: $::env(CHECK_LIBERTY) reads, cell $::env(CHECK_CELL) with [llength $pins] pins"
