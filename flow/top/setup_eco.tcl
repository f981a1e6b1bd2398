# Top level setup ECO on the routed layout
# The stage swaps cells on late paths to faster threshold flavours, which keep each cell's footprint, place and
# wires, so that no net is routed again. The flow's own extraction reads the paths from the banks' L1 request
# ports to the arbiter about 9 ps better than sign-off does, so the repair aims 20 ps past zero.
set eco_setup_margin 20

# Read the SLVT cells as well
# The A0 layouts are built from RVT and LVT; the specification allows up to 32 % of cells in SLVT.
foreach corner $corners {
    foreach lib [lsearch -all -inline -not -glob [corner_libs $corner SL] *fakeram*] { read_liberty -corner $corner $lib }
}
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

read_bank_views
keep_port_buffers
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated

# Time the routed wires
remove_fillers
extract_for_timing $platform_dir/rcx_patterns.rules
proc report_setup_eco {label} {
    global corners
    set line "setup eco: $label"
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts "$line, [sta::max_slew_violation_count] slew violations"
}
report_setup_eco "before the stage"

# Record each cell's master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Keep the clock trees as built
set clock_nets {}
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} continue
    lappend clock_nets [get_nets -of_objects $pin]
    lappend clock_cells [get_property $pin instance]
}
set_dont_touch $clock_nets
set_dont_touch $clock_cells

# Swap flavours on the late paths
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
report_setup_eco "after the swaps"

# Put back the size of any swap that also took another cell of the same outline
# BUFx4f and BUFx5 share an outline but not their pin shapes, and a new pin shape would need its wires again.
set kept 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { error "setup eco: the repair added $name" }
    set before [lindex [dict get $start $name] 0]
    set after [[$inst getMaster] getName]
    if {$after eq $before} continue
    incr swapped
    set same_size [regsub {_ASAP7_75t_[A-Z]+$} $before {}]_ASAP7_75t_[regsub {^.*_ASAP7_75t_} $after {}]
    if {$same_size eq $after} continue
    replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$same_size] 0]
    incr kept
}
if {[dict size $start] != [llength [$block getInsts]]} { error "setup eco: the repair removed cells" }
puts "setup eco: $swapped cells swapped to a faster flavour, $kept of them kept to their size"
unset_dont_touch $clock_nets
unset_dont_touch $clock_cells

# Check that no cell moved and no wire changed
set moved 0
foreach inst [$block getInsts] {
    lassign [dict get $start [$inst getName]] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { incr moved }
}
if {$moved} { error "setup eco: $moved cells moved" }
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
if {$unrouted} { error "setup eco: $unrouted nets lost their wires" }

# Count the flavours
set flavours {R 0 L 0 SL 0}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr logic_cells
    set flavour [regsub {^.*_ASAP7_75t_} [$master getName] {}]
    if {[dict exists $flavours $flavour]} { dict incr flavours $flavour }
}
puts [format "setup eco: %d SLVT cells of %d, %.2f %%" [dict get $flavours SL] $logic_cells \
    [expr {100.0 * [dict get $flavours SL] / $logic_cells}]]

# Time the result against the budgets alone
extract_for_timing $platform_dir/rcx_patterns.rules
constrain_propagated
report_setup_eco "after the stage, against the budgets"

# Fill the rows and join the supplies
# Gaps beside SLVT cells take SLVT fillers, since the fill must match its neighbours' implant.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the swaps and the figures
set listing [open $out/swaps.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set before [lindex [dict get $start [$inst getName]] 0]
    if {[[$inst getMaster] getName] ne $before} { puts $listing "[$inst getName]\t$before\t[[$inst getMaster] getName]" }
}
close $listing
set figures [open $out/figures.txt w]
puts $figures "cells_swapped $swapped"
puts $figures "slvt_cells [dict get $flavours SL]"
puts $figures "logic_cells $logic_cells"
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $figures [format "setup_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $figures [format "hold_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $figures
