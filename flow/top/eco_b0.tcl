# Top level B0 ECO round

# ECO settings
# Repairs aim a little past the B0 limits, since the changed nets are timed on estimates until they are routed.
set eco_slew_margin 5
set eco_hold_margin 2
set eco_max_move 2
set eco_hold_batches 8
set eco_setup_margin 20
set eco_insert_buffers 0
set eco_length_growth 1.2
set eco_length_slack 5
# With eco_flavour_only, the repairs change cells only in threshold flavour, which keeps each cell's footprint,
# place and wires, and the batches of hold repair are left out. Only the nets of any hold buffers that the setup
# repair adds are then routed again. On route 18 (top_eco_b0_11 to _15) the full round, larger cells after the
# flavours, left 72 pins over their limits before routing, but routed 325 nets again, and the detailed router
# then changed the length of 11,548 other nets and took 44 past their bounds; setup fell to -56.7 ps at SS by the
# round's own extraction. The round of flavours alone left 192 pins before routing, routed 6 nets again and moved
# 25 others, none past its bound, and kept setup at +8.7 ps by that extraction (top_eco_b0_15); keeping also the
# flavours that lower a slow net's slew short of the aim left 122 pins before routing (top_eco_b0_16).
set eco_flavour_only 1
set eco_partial_gain 1.0

# Slow nets that upsizing leaves
# Nets over buffer_aim (below) after the repairs, and those over it at the start whose driver's resize was taken
# back, are the candidates of three further measures, each off. Tried on route 16 with its sign-off parasitics,
# each judged by sign-off's slack and electrical checks against the round without them (99 pins over 80 ps at SS,
# worst 118.0 ps, setup +6.3 ps): routed again on M5 to M7, 94 pins, worst 125.3 ps, setup -4.0 ps; routed again
# within a bound on their length, 97 pins, worst 123.0 ps, setup +3.2 ps. Most of these nets were already two to
# four times their pins' half perimeter in A0, and the bounds and layers only moved the detours. A buffer in a
# free gap near the point halfway to the loads, tried on route 15, took setup to -40 ps by the round's own
# extraction (244 buffers), since its wires were timed only after routing.
# Each candidate needs eco_buffer_setup_room of setup slack at SS and eco_buffer_hold_room of hold slack at FF
# at its driver.
set eco_buffer_slow_nets 0
set eco_buffer_cell BUFx4f_ASAP7_75t_R
set eco_buffer_reach 4.0
set eco_promote_slow_nets 0
set eco_promote_layers M5-M7
set eco_shorten_slow_nets 0
set eco_shorten_growth 1.2
set eco_shorten_slack 4
set eco_buffer_setup_room 40
set eco_buffer_hold_room 15

# Read the banks' views and the constraints with the trees built, the scan enable free for hold repair
# The SLVT cells are read as well. A change of threshold flavour keeps a cell's footprint and pins, so it mends a
# slow driver without moving a cell or routing a wire again; the A0 layouts hold no SLVT cell, against the
# specification's bar of 32 %.
foreach corner $corners {
    foreach lib [lsearch -all -inline -not -glob [corner_libs $corner SL] *fakeram*] { read_liberty -corner $corner $lib }
}
# Gaps beside SLVT cells take SLVT fillers, since the fill must match its neighbours' implant.
lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
read_bank_views
keep_port_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_propagated

# Route from M2 as the A0 route does, since M1 wires beside a cell's M1 pin break rule V0.M1.AUX.3
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Read the sign-off parasitics of each corner
# Any warning while they are read stops the run, because a net left without them would be timed as ideal.
utl::teeStringBegin
foreach corner $corners { read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef }
set warnings [lsearch -all -inline -regexp [split [utl::teeStringEnd] "\n"] {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]}]
if {[llength [lsearch -all -inline -not -regexp $warnings {STA-1122}]]} {
    error "eco: warnings while reading the parasitics, which may not match $::env(LAYOUT_DB)"
}

# Report timing and slew at both corners
proc report_eco_timing {label} {
    global corners
    set line "eco: $label"
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        append line [format ", %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
    }
    puts "$line, [sta::max_slew_violation_count] pins over their slew limits"
}
report_eco_timing "A0 layout"

# Record the A0 cells
set start {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { incr logic_cells }
}
puts "eco: $logic_cells logic cells in the A0 layout"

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
puts "eco: [llength $clock_nets] clock nets kept"

# Record the A0 length of each signal net's wires, against which the round's routes are measured
set a0_lengths {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set a0_lengths [$net getName] [expr {[[$net getWire] getLength] / double($units)}]
}

# Take out the fill
# The incremental route opens only once the changes are decided and placed (below).
remove_fillers


# Return the data nets that have a pin over a slew limit
proc slow_data_nets {limit} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit || [sta::is_clock $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set nets [get_full_name $net] $net }
    }
    dict values $nets
}

# Return the worst slew on a net's pins
proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
}

# Upsize the drivers of slow data nets
# Most of these nets start in the crowded strip, where a larger driver fits more often than a new buffer.
# Each driver takes the smallest equivalent cell that brings its net under the aim without taking its own input
# nets over the aim or past their slew before, or stays as it is. With flavour_only, only a change of threshold
# flavour is tried, which keeps the cell's footprint and the wires, and where none reaches the aim the driver takes
# the one that lowers its net's slew most, by eco_partial_gain at least, if its inputs keep their bounds and its
# worst hold slack stays at eco_hold_margin or more. Returns the layout names of the upsized cells.
proc upsize_slow_drivers {aim flavour_only} {
    global dont_use_cells eco_partial_gain eco_hold_margin
    set upsized {}
    foreach net [slow_data_nets $aim] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_property $driver instance]
        set original [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
        set original_area [get_property $original area]
        set inputs {}
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set input_net [get_nets -quiet -of_objects $pin]
            if {[llength $input_net]} { lappend inputs $input_net [expr {max($aim, [net_slew $input_net])}] }
        }

        # List the equivalents of at least its area that the flow may use, smallest first
        set candidates {}
        foreach cell [sta::find_equiv_cells $original] {
            set name [get_name $cell]
            set area [get_property $cell area]
            if {$name eq [get_name $original] || $area < $original_area} continue
            if {$flavour_only && [regsub {_ASAP7_75t_[A-Z]+$} $name {}] ne [regsub {_ASAP7_75t_[A-Z]+$} \
                [get_name $original] {}]} continue
            set barred 0
            foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
            if {$barred} continue
            set flavour [lsearch -exact {R L SL} [regsub {^.*_ASAP7_75t_} $name {}]]
            lappend candidates [list $area $flavour $cell]
        }

        # Take the first that brings the net under the aim, a change of flavour before a larger cell
        set fixed 0
        set before [net_slew $net]
        set best {}
        set best_slew [expr {$before - $eco_partial_gain}]
        foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
            if {[catch {replace_cell $inst [lindex $candidate 2]}]} break
            set slew [net_slew $net]
            set bounded 1
            foreach {input_net bound} $inputs { if {[net_slew $input_net] > $bound} { set bounded 0 } }
            if {$slew > $aim} {
                set hold [get_property $driver slack_min]
                if {$flavour_only && $bounded && $slew <= $best_slew && $hold ne "" && $hold >= $eco_hold_margin} {
                    set best [lindex $candidate 2]
                    set best_slew $slew
                }
                continue
            }
            set fixed $bounded
            if {$fixed} break
        }
        if {!$fixed && [llength $best]} {
            replace_cell $inst $best
            set fixed 1
        }
        if {$fixed} { lappend upsized [[sta::sta_to_db_inst $inst] getName] } else { replace_cell $inst $original }
    }
    return $upsized
}
# Record the data nets over an aim with their driver and its setup slack at SS and hold slack at FF
# Taken while the sign-off parasitics still stand, since a moved cell leaves its nets estimated again.
proc slow_net_records {aim} {
    set records {}
    foreach net [slow_data_nets $aim] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set setup [get_property $driver slack_max]
        set hold [get_property $driver slack_min]
        if {$setup eq "" || $hold eq ""} continue
        dict set records [get_full_name $net] [list [get_full_name [get_property $driver instance]] $setup $hold]
    }
    return $records
}
# Candidates for the further measures on slow nets, with the room in setup and hold that they need
proc slow_net_candidates {} {
    global slow_after_repairs slow_at_start taken_back eco_buffer_setup_room eco_buffer_hold_room
    set candidates {}
    dict for {name record} $slow_at_start {
        if {[lindex $record 0] in $taken_back} { dict set candidates $name $record }
    }
    set candidates [dict merge $candidates $slow_after_repairs]
    dict filter $candidates script {name record} {
        expr {[lindex $record 1] >= $eco_buffer_setup_room && [lindex $record 2] >= $eco_buffer_hold_room}
    }
}
set buffer_aim [expr {80.0 * (100 - 1.5 * $eco_slew_margin) / 100}]
set slow_at_start [slow_net_records $buffer_aim]
set slew_aim [expr {80.0 * (100 - $eco_slew_margin) / 100}]
# Changes of flavour come first for every slow net, since a faster driver upstream also sharpens the slews
# downstream, and larger cells only for the nets still over the aim.
set swapped [llength [upsize_slow_drivers $slew_aim 1]]
report_eco_timing "after the flavour swaps"
set upsized [expr {$eco_flavour_only ? 0 : [llength [upsize_slow_drivers $slew_aim 0]]}]
puts "eco: $swapped drivers swapped to a faster flavour, then $upsized upsized"
report_eco_timing "after upsizing"

# Repair the remaining data transitions with buffers where the strip has room for them
# In the first rounds the legalizer moved new buffers up to 21 um from the nets that they serve, whose
# routed slews then reached 210 ps, so the top takes no new buffers by default.
if {$eco_insert_buffers} {
    repair_design -slew_margin $eco_slew_margin
    report_eco_timing "after the slew repair"
}

# Repair setup on the paths that miss it, by sizes and buffers alone
# The new nets are estimated until they are routed, and routed they came out up to 45 ps slower, so the repair
# aims past 0. Downsizing for area is left out, since every resized cell counts against the ECO's budget.
# Changes of flavour are tried first here too, and the other moves only if they leave the margin unmet.
proc repair_eco_setup {} {
    global eco_setup_margin eco_insert_buffers
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_setup_margin} return
    global eco_flavour_only
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
    if {$eco_flavour_only || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_setup_margin} return
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_size_down {*}[expr {$eco_insert_buffers ? {} : {-skip_buffering}}]
}
repair_eco_setup
report_eco_timing "after the setup repair"

# Repair hold in batches, checking setup at 35 ps after each, unless the round changes flavours alone
for {set batch 1} {!$eco_flavour_only && $batch <= $eco_hold_batches} {incr batch} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $eco_hold_margin} break
    repair_timing -hold -hold_margin $eco_hold_margin -max_passes 1
    repair_eco_setup
    report_eco_timing "after hold batch $batch"
}
# A threshold swap of the repair may also take a cell of the same outline but other pin shapes (BUFx4f and BUFx5):
# with eco_flavour_only, such a cell keeps its A0 size in the new flavour.
if {$eco_flavour_only} {
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        set before [lindex [dict get $start $name] 0]
        set after [[$inst getMaster] getName]
        if {$after eq $before} continue
        set flavour [regsub {^.*_ASAP7_75t_} $after {}]
        set same_size [regsub {_ASAP7_75t_[A-Z]+$} $before {}]_ASAP7_75t_$flavour
        if {$same_size eq $after} continue
        replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$same_size] 0]
        incr kept
    }
    puts "eco: $kept threshold swaps kept to their A0 size"
    report_eco_timing "after the sizes are kept"
}
set slow_after_repairs [slow_net_records $buffer_aim]
unset_dont_touch $clock_nets
unset_dont_touch $clock_cells

# Sort the cells into added, resized and unchanged, and put the last two back in their A0 places
# The repairs move cells along late paths, and flip them to their new rows.
set changes {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict set changes $name added
        continue
    }
    lassign [dict get $start $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} { dict set changes $name resized }
    if {$status ne "PLACED"} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    if {![dict exists $changes $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Legalize the new and resized cells with the others locked in their A0 places
detailed_placement -max_displacement $eco_max_move

# Take back each resize that found no room within reach, and legalize again until none is left
# A resize taken back keeps its net's slew, which the report then counts.
set taken_back {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set reverted 0
    dict for {name kind} $changes {
        if {$kind ne "resized"} continue
        set inst [$block findInst $name]
        lassign [dict get $start $name] master x y orient status
        lassign [$inst getLocation] new_x new_y
        if {hypot($new_x - $x, $new_y - $y) / $units <= $eco_max_move} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        dict unset changes $name
        lappend taken_back $name
        incr reverted
    }
    if {!$reverted} break
    puts "eco: $reverted resizes taken back"
    detailed_placement -max_displacement $eco_max_move
}
# Free gaps of each row, from the placed cells and blocks, in database units
# Fillers are out, so each gap between cells is free. Returns a dict from a row's y to its x start, x end, site
# width and a sorted list of occupied intervals.
proc row_occupancy {} {
    global block
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax] {}]
    }
    set ys [lsort -integer [dict keys $rows]]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set ylo [$box yMin]
        set yhi [$box yMax]
        set xlo [$box xMin]
        set xhi [$box xMax]
        foreach y $ys {
            if {$y >= $yhi} break
            set row [dict get $rows $y]
            if {[lindex $row 3] <= $ylo} continue
            dict set rows $y [lreplace $row 4 4 [concat [lindex $row 4] [list [list $xlo $xhi]]]]
        }
    }
    dict for {y row} $rows { dict set rows $y [lreplace $row 4 4 [lsort -integer -index 0 [lindex $row 4]]] }
    return $rows
}

# The nearest free place for a cell of the given width to a point, within reach, or an empty list
proc nearest_free_place {rows_name tx ty width reach} {
    upvar $rows_name rows
    set best {}
    set best_distance $reach
    dict for {y row} $rows {
        lassign $row x0 x1 site yhi used
        set dy [expr {abs($y - $ty) > abs($yhi - $ty) ? abs($yhi - $ty) : abs($y - $ty)}]
        if {$ty >= $y && $ty <= $yhi} { set dy 0 }
        if {$dy >= $best_distance} continue
        set start $x0
        foreach interval [concat $used [list [list $x1 $x1]]] {
            lassign $interval lo hi
            if {$lo - $start >= $width} {
                # Snap the nearest x in the gap to the sites
                set x [expr {min(max($tx - $width / 2, $start), $lo - $width)}]
                set x [expr {$x0 + int(ceil(double($x - $x0) / $site)) * $site}]
                if {$x + $width <= $lo && $x >= $start} {
                    set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $x $y]
                    }
                }
            }
            set start [expr {max($start, $hi)}]
        }
    }
    return $best
}

# Buffer the data nets still over the aim
# The candidates are the nets over the aim after the repairs, and those over it at the start whose driver's resize
# was taken back. Each buffer takes all the loads of its net, and stands in the free gap nearest to the point
# halfway from the driver to the loads' centre. Returns the layout names of the new buffers.
proc buffer_slow_nets {candidates} {
    global block units eco_buffer_cell eco_buffer_reach eco_buffer_setup_room eco_buffer_hold_room
    set master [[ord::get_db] findMaster $eco_buffer_cell]
    set width [$master getWidth]
    set rows [row_occupancy]
    set reach [expr {int($eco_buffer_reach * $units)}]
    set added {}
    set skipped {room 0 near 0}
    dict for {name record} $candidates {
        lassign $record driver_name setup hold
        set db_net [$block findNet $name]
        set sx 0
        set sy 0
        set loads 0
        set dx 0
        set dy 0
        foreach iterm [$db_net getITerms] {
            # A pin's own shapes, for the banks' pins, else its cell's centre
            if {[catch {set box [$iterm getBBox]}] || [$box dx] > 10 * $reach} { set box [[$iterm getInst] getBBox] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$iterm isOutputSignal]} {
                set dx $x
                set dy $y
            } else {
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr loads
            }
        }
        if {!$loads} continue
        set cx [expr {$sx / $loads}]
        set cy [expr {$sy / $loads}]
        if {abs($cx - $dx) + abs($cy - $dy) < 4 * $reach} { dict incr skipped near; continue }
        set tx [expr {($dx + $cx) / 2}]
        set ty [expr {($dy + $cy) / 2}]
        set place [nearest_free_place rows $tx $ty $width $reach]
        if {![llength $place]} { dict incr skipped room; continue }
        lassign $place x y
        set buffer [insert_buffer -buffer_cell $eco_buffer_cell -net [get_nets $name] -buffer_name eco_slew \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # Mark the place as taken
        set row [dict get $rows $y]
        dict set rows $y [lreplace $row 4 4 [lsort -integer -index 0 [concat [lindex $row 4] \
            [list [list $x [expr {$x + $width}]]]]]]
        lappend added [$inst getName]
    }
    puts "eco: buffers for [dict size $candidates] slow nets: [llength $added] added; skipped: $skipped"
    return $added
}
if {$eco_buffer_slow_nets} {
    set slew_buffers [buffer_slow_nets [slow_net_candidates]]
    foreach name $slew_buffers { dict set changes $name added }
    detailed_placement -max_displacement $eco_max_move
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Measure the moves from the A0 places
set largest_move 0.0
set moved {}
dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict set changes $name removed
        continue
    }
    lassign $record master x y orient status
    lassign [$inst getLocation] new_x new_y
    set move [expr {hypot($new_x - $x, $new_y - $y) / $units}]
    if {$move > 0} { lappend moved $inst }
    set largest_move [expr {max($largest_move, $move)}]
}

# Take out the wires of every net on a moved, added or reshaped cell
# A cell that only changed its threshold flavour keeps its layout, so its wires stay.
set touched {}
set reshaped {}
dict for {name kind} $changes {
    if {$kind eq "added"} { lappend reshaped [$block findInst $name] }
    if {$kind ne "resized"} continue
    set inst [$block findInst $name]
    set before [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $start $name] 0] {}]
    if {[regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] ne $before} { lappend reshaped $inst }
}
set promoted {}
set shortened {}
if {$eco_promote_slow_nets || $eco_shorten_slow_nets} {
    dict for {name record} [slow_net_candidates] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        if {$eco_promote_slow_nets} {
            dict set touched $name $net
            dict set promoted $name 1
            continue
        }
        set box [$net getTermBBox]
        set bound [expr {$eco_shorten_growth * ([$box dx] + [$box dy]) / double($units) + $eco_shorten_slack}]
        if {[[$net getWire] getLength] / double($units) <= $bound} continue
        dict set touched $name $net
        dict set shortened $name $bound
    }
    puts "eco: [dict size $promoted] slow nets to route again on $eco_promote_layers,\
        [dict size $shortened] that go round their pins to route again shorter"
}
foreach inst [concat $moved $reshaped] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
# Open the incremental route only now, with every change made, and only if a net is to be routed again
# A session takes out the wires of each net on a cell that changes master within it, a change of threshold flavour
# too. On route 18 the round opened it before the repairs, so the wires of 1,068 nets on cells that had only
# changed flavour were routed again with no bound, and net30219 grew from 79.9 to 143.2 um (make_signoff_4).
# Changes made before the session keep their wires; the nets below are taken out within it.
set rerouting [dict size $touched]
if {$rerouting} { global_route -start_incremental }
# The pins of the moved, added and reshaped cells are joined to their nets again inside the session, so that it
# routes those nets anew; a pin joined again to the same net with the same shapes keeps its wires.
foreach inst [concat $moved $reshaped] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        $iterm connect $net
    }
}
# Each net taken out keeps a bound on its new length. Routed again without one, in a top whose global routes overflow in
# places, nets came back up to three times as long (net29784 from 33 to 104 um, 156.8 ps at load_slew43641/A
# by sign-off, top_eco_b0_5).
set bounded 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / double($units)}]
    odb::dbWire_destroy [$net getWire]
    if {[$net getSigType] in {CLOCK RESET SCAN}} continue
    if {[dict exists $promoted $name]} {
        route_net_on_layers [sta::db_net_to_sta $net] $eco_promote_layers
        continue
    }
    if {[dict exists $shortened $name]} {
        bound_net_length [sta::db_net_to_sta $net] [dict get $shortened $name]
        incr bounded
        continue
    }
    bound_net_length [sta::db_net_to_sta $net] [expr {$eco_length_growth * $length + $eco_length_slack}]
    incr bounded
}
puts "eco: wires of [dict size $touched] nets taken out, $bounded of them bounded in length"

# Route the touched nets again
# The detailed router also moves the wires of nets that the round did not take out, to make way for those that
# it routes. On route 18, routing 323 nets again changed the length of 11,548 others, and 44 of them grew past
# 1.2 times their A0 length plus 5 um, among them net18356 on bit 94 of the L1 response broadcast (46.5 to 133.2 um,
# setup -56.7 ps at SS by the round's own extraction, top_eco_b0_11); in a round that routed 174 nets again with the
# 14,735 nets of least slack or most slew put first, 101 grew past it (top_eco_b0_13). Hence eco_flavour_only above.
if {$rerouting} {
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/route_drc.rpt {*}$route_options -verbose 1
    set markers [llength [regexp -all -inline -line {^violation type} [read [open $out/route_drc.rpt]]]]
} else {
    close [open $out/route_drc.rpt w]
    set markers 0
    puts "eco: no net to route again"
}

# Measure each signal net's new wires against its A0 length
# A net routed again counts as over its bound where it grew past the bound that the round sets; a net routed again
# that the round did not take out counts apart, and a net of two pins or more left with no wires is unrouted.
set rerouted 0
set rerouted_untouched 0
set over_bound 0
set unrouted 0
set listing [open $out/lengths.txt w]
puts $listing "# net\ttaken_out\ta0_um\tafter_um\tbound_um"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
            puts $listing "$name\t[dict exists $touched $name]\t-\tunrouted\t-"
        }
        continue
    }
    set length [expr {[$wire getLength] / double($units)}]
    set before [expr {[dict exists $a0_lengths $name] ? [dict get $a0_lengths $name] : 0.0}]
    if {abs($length - $before) < 0.001} continue
    incr rerouted
    set taken [dict exists $touched $name]
    if {!$taken} { incr rerouted_untouched }
    set bound [expr {$eco_length_growth * $before + $eco_length_slack}]
    if {[dict exists $a0_lengths $name] && $length > $bound} { incr over_bound }
    puts $listing [format "%s\t%d\t%.3f\t%.3f\t%.3f" $name $taken $before $length $bound]
}
close $listing
puts "eco: $rerouted nets routed again, $rerouted_untouched of them not taken out, $over_bound over their length\
    bound, $unrouted unrouted"

# Fill the rows and join the supplies
# Decap cells are left out, since placed after routing they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the database, its DEF and netlist ahead of extraction
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
set saved 1
puts "== saved $out/$design.odb"

# Time the routed result at both corners on extracted wires
extract_for_timing $platform_dir/rcx_patterns.rules
constrain_propagated 0
report_eco_timing "after the round"

# Count the changes and moves against the A0 layout
set changes {}
set largest_move 0.0
set moved {}
dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict set changes $name removed
        continue
    }
    lassign $record master x y
    if {[[$inst getMaster] getName] ne $master} { dict set changes $name resized }
    lassign [$inst getLocation] new_x new_y
    set move [expr {hypot($new_x - $x, $new_y - $y) / $units}]
    if {$move > 0} { lappend moved $inst }
    set largest_move [expr {max($largest_move, $move)}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start [$inst getName]]} {
        dict set changes [$inst getName] added
    }
}

# Write the changes, one cell a line
set counts {added 0 resized 0 removed 0}
set listing [open $out/changes.txt w]
dict for {name kind} $changes {
    dict incr counts $kind
    set inst [$block findInst $name]
    set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
    set after [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    puts $listing "$kind\t$name\t$before\t$after"
}
close $listing

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $out/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# Write the figures
set figures [open $out/figures.txt w]
puts $figures "logic_cells_a0 $logic_cells"
dict for {kind count} $counts { puts $figures "cells_$kind $count" }
set changed [expr {[dict get $counts added] + [dict get $counts resized]}]
puts $figures [format "changed_pct %.2f" [expr {100.0 * $changed / $logic_cells}]]
puts $figures [format "largest_move_um %.3f" $largest_move]
puts $figures "cells_moved [llength $moved]"
puts $figures "route_markers $markers"
puts $figures "nets_rerouted $rerouted"
puts $figures "nets_rerouted_not_taken_out $rerouted_untouched"
puts $figures "nets_over_length_bound $over_bound"
puts $figures "nets_unrouted $unrouted"
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $figures [format "setup_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $figures [format "hold_slack_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $figures "slew_violations [sta::max_slew_violation_count]"
close $figures
puts [read [open $out/figures.txt]]
