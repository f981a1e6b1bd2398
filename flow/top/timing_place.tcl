# Top level timing-driven placement

# Keep the nets that cross the row on M6 and M7
# Repaired for the estimate's thin layers, the L1 gather, the response and fill broadcasts and the banks'
# reports took three to four times the delay per mm that these layers give (top_route_5).
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs [lmap pin [$net getITerms] { lindex [$pin getAvgXY] 1 }]
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $bus_span * $units} {
        lappend long_nets [get_nets [$net getName]]
    }
}
keep_on_layers $long_nets $bus_layers
puts "timing_place: [llength $long_nets] nets over $bus_span um kept on $bus_layers"

# Place again with the chains in, timing driven
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout, then setup, and slew again where the setup repair made cells smaller
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

# Legalize, so that the placement and the macros can be checked
detailed_placement
check_placement -verbose
