# Bank abstract

# Take the blockages of the reserved band and the north pin strip off M6
# The abstract would carry them as obstructions and close the band to the top's buses, which may use every
# M6 track there apart from the partition's supply straps, and the north pins to the top's wires.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Write the abstract with shapes grown by the default ten spacings, and again by one spacing
set coarse_lef $out/$design.coarse.lef
set fine_lef $out/$design.fine.lef
write_abstract_lef $coarse_lef
write_abstract_lef -bloat_factor 1 $fine_lef

# Convert between microns and database units
proc database_units {value} {
    expr {round($value * $::units)}
}
proc rectangle_line {box} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($::units)} }]
}

# Find the bottom of the north pin strip
set strip_bottom [expr {[[$block getDieArea] yMax] - [database_units $north_pin_strip]}]

# Collect the fine obstructions of the pin layers inside the strip
# Grown by ten spacings, the bank's own M3 and M5 wires along the north edge merge into one obstruction over
# every rf_ pin, and the top's wires and vias onto the pins break spacing to it. The fine shapes are used only
# in the strip, because over the whole bank they make the abstract 30 times larger and leave router faults at
# the south pins.
set fine_shapes [dict create]
set channel [open $fine_lef]
set in_obstructions 0
while {[gets $channel line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        OBS { set in_obstructions 1 }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {!$in_obstructions || $layer ni $pin_layers} continue
            lassign [lmap value [lrange $words 1 4] { database_units $value }] x0 y0 x1 y1
            if {$y1 > $strip_bottom} {
                dict lappend fine_shapes $layer [list $x0 [expr {max($y0, $strip_bottom)}] $x1 $y1]
            }
        }
    }
}
close $channel

# Write the coarse abstract with its pin layers cut back to the strip, then the fine shapes inside it
set input [open $coarse_lef]
set output [open $out/$design.lef w]
set in_obstructions 0
set kept 0
set cut 0
while {[gets $input line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        OBS { set in_obstructions 1 }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$in_obstructions && $layer in $pin_layers} {
                lassign [lmap value [lrange $words 1 4] { database_units $value }] x0 y0 x1 y1
                if {$y0 >= $strip_bottom} {
                    incr cut
                    continue
                }
                if {$y1 > $strip_bottom} {
                    incr cut
                    set line [rectangle_line [list $x0 $y0 $x1 $strip_bottom]]
                }
            }
        }
        END {
            if {$in_obstructions && [llength $words] == 1} {
                foreach layer [dict keys $fine_shapes] {
                    puts $output "    LAYER $layer ;"
                    foreach shape [dict get $fine_shapes $layer] {
                        puts $output [rectangle_line $shape]
                        incr kept
                    }
                }
                set in_obstructions 0
            }
        }
    }
    puts $output $line
}
close $input
close $output
file delete $coarse_lef $fine_lef

set saved 1
puts "abstract: $cut coarse obstructions cut back to the north pin strip, $kept fine ones inside it on $pin_layers"
puts "abstract: wrote $out/$design.lef"
