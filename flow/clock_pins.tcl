# Clock pin slews on the routed layout
# The later stepping holds every net to 80 ps, clock nets included, and keeps the clock trees as they are built
# here. A tree cell whose output net has a pin over the aim at SS on extracted wires takes the smallest larger
# clock buffer that brings every pin of that net under the aim on the same wires, provided its own input net stays
# under the aim too. The driver's own pin counts: at an SRAM's clock pin, whose Liberty measures slew between
# other thresholds, the driver's output reads about 20 ps more than the SRAM's pin. The cells keep their places where they fit, and move at most max_move um otherwise; every other cell
# stays where it is. The nets on each resized cell are then routed again.

# Return the worst slew on a net's pins, in ps
proc clock_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# Resize the drivers of slow clock pins and route their nets again; return the names of the resized cells
proc repair_clock_pin_slews {aim buffers max_move route_options drc_report {clock_layers {}}} {
    global block units signal_layers

    # Find the clock nets with a pin over the aim, and their drivers
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $aim} continue
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "clock pins: [get_full_name $pin] has no single driver" }
        dict set drivers [get_full_name [get_property $driver instance]] [list $net [get_full_name $pin] $slew]
    }
    puts "clock pins: [dict size $drivers] clock nets with a pin over $aim ps at SS"
    if {![dict size $drivers]} {
        # Nothing is resized or routed again, so the router leaves no report: write an empty one
        set handle [open $drc_report w]
        puts $handle "# no clock net had a pin over $aim ps, so no net was routed again"
        close $handle
        return {}
    }

    # Record every cell's place, and open the incremental global route
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    global_route -start_incremental

    # Try the larger buffers of the list, smallest first
    set resized {}
    dict for {name record} $drivers {
        lassign $record net worst_pin worst_slew
        set inst [get_cells $name]
        set before [get_property $inst ref_name]
        set position [lsearch -exact $buffers $before]
        if {$position < 0} {
            puts [format "clock pins: %s (%s) left as it is, not one of the listed buffers; %s at %.1f ps" $name \
                $before $worst_pin $worst_slew]
            continue
        }
        set input_net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        set fixed 0
        foreach candidate [lrange $buffers [expr {$position + 1}] end] {
            replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
            if {[clock_net_slew $net] <= $aim && [clock_net_slew $input_net] <= $aim} {
                set fixed 1
                break
            }
        }
        if {!$fixed} {
            replace_cell $inst [lindex [get_lib_cells */$before] 0]
            puts [format "clock pins: %s (%s) left as it is, %s at %.1f ps" $name $before $worst_pin $worst_slew]
            continue
        }
        lappend resized $name
        puts [format "clock pins: %s from %s to %s, %s from %.1f to %.1f ps" $name $before $candidate $worst_pin \
            $worst_slew [clock_net_slew $net]]
    }

    # Legalize the resized cells with every other cell locked in its place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $max_move
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Take out the wires of every net on a resized cell, and of any net on a cell that moved
    set touched {}
    foreach inst [$block getInsts] {
        lassign [dict get $places [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        if {[$inst getName] ni $resized && $new_x == $x && $new_y == $y} continue
        if {hypot($new_x - $x, $new_y - $y) / double($units) > $max_move} {
            error "clock pins: [$inst getName] moved more than $max_move um"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "clock pins: [llength $resized] cells resized, wires of [dict size $touched] nets taken out"

    # Route those nets again, on the given clock layers if any
    # The layers bind only when set after the nets' wires are taken out.
    if {[llength $clock_layers]} { set_routing_layers -signal $signal_layers -clock $clock_layers }
    global_route -end_incremental
    detailed_route -output_drc $drc_report {*}$route_options -verbose 1
    return $resized
}
