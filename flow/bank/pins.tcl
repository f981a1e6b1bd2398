# Bank pins

# Spread the ports of one edge in the given order, alternating the pin layers
# A middle port, if named, goes to the centre of the edge.
proc place_edge_pins {ports edge {middle ""}} {
    global block pin_layers pin_corner_space die_width die_height
    set bterms {}
    foreach port $ports {
        set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name ne $port && ![string match "${port}\\\[*\\\]" $name]} continue
            set name
        }]]
        if {![llength $bits]} { error "pins: no port $port" }
        lappend bterms {*}$bits
    }
    if {$middle ne ""} {
        set bterms [linsert $bterms [expr {[llength $bterms] / 2}] $middle]
    }
    set step [expr {($die_width - 2 * $pin_corner_space) / [llength $bterms]}]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set index 0
    foreach name $bterms {
        set x [expr {$pin_corner_space + ($index + 0.5) * $step}]
        set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge, %.1f nm apart" [llength $bterms] $edge [expr {$step * 1000}]]
}

# Place the register file links on the north edge
place_edge_pins $north_ports north

# Place the sequencer, L1, configuration and scan ports on the south edge, the clock in the middle
place_edge_pins $south_ports south $clock_port
