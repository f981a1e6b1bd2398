# Bank abstract

# Take the blockages of the reserved band and the north pin strip off M6
# The abstract would carry them as obstructions and close the band to the top's buses, which may use every
# M6 track there apart from the partition's supply straps, and the north pins to the top's wires.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Write the abstract with shapes grown by the default ten spacings
set coarse_lef $out/$design.coarse.lef
write_abstract_lef $coarse_lef

# Convert between microns and database units
proc database_units {value} {
    expr {round($value * $::units)}
}
proc rectangle_line {box} {
    format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($::units)} }]
}

# Find the bottom of the north pin strip
set strip_bottom [expr {[[$block getDieArea] yMax] - [database_units $north_pin_strip]}]

# Collect the bank's own metal of the pin layers inside the strip, shape by shape
# Grown by ten spacings, the bank's M3 and M5 wires along the north edge merge into one obstruction over every
# rf_ pin, and the top's wires and vias onto the pins break spacing to it. Grown by one spacing, the wire and via
# of each pin's own net become an obstruction under the pin, which the top's wire onto the pin breaks the M5
# end-of-line keep-out against (2,656 markers on top route 10). So inside the strip the abstract carries the
# metal as drawn, as obstructions, and leaves out the pin's own net on the pin's track for pin_clearance below
# the pin: that metal is the pin's, and the top's wire onto the pin may end anywhere inside it. The pins keep
# their one shape at the edge, since shapes of a pin that reach into the bank send the top's global router
# there.
# The cuts between the pin layers and their neighbours are kept as obstructions too, the pins' own included: the
# kit's deck holds vias to their spacing whatever their nets, and without them the top's router dropped its V4 onto
# a pin 48 nm from the bank's own V4 under it (V4.S.1-2-3 in top_signoff_7).
set pin_clearance [database_units 0.1]
set strip_cut_layers {V2 V3 V4 V5}
set obstruction_shapes [dict create]
proc keep_shape {owner layer x0 y0 x1 y1} {
    if {($layer ni $::pin_layers && $layer ni $::strip_cut_layers) || $y1 <= $::strip_bottom} return
    set y0 [expr {max($y0, $::strip_bottom)}]
    lassign $owner pin_layer pin_x0 pin_x1 pin_y0
    if {$layer eq $pin_layer && $x0 >= $pin_x0 && $x1 <= $pin_x1} {
        set y1 [expr {min($y1, $pin_y0 - $::pin_clearance)}]
        if {$y1 <= $y0} { incr ::left_out; return }
    }
    dict lappend ::obstruction_shapes $layer [list $x0 $y0 $x1 $y1]
}
set left_out 0
proc keep_via {owner via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        keep_shape $owner [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# The layer and place of a net's pin in the strip, if it has one
proc north_pin {net} {
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMax] > $::strip_bottom} {
                    return [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin]]
                }
            }
        }
    }
    return ""
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    set owner [expr {[$net getSigType] in {POWER GROUND} ? "" : [north_pin $net]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                keep_via $owner $via {*}[$shape getViaXY]
            } else {
                keep_shape $owner [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                keep_via $owner $via {*}[$box getViaXY]
            } else {
                keep_shape $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Instances' own shapes on the pin layers inside the strip would be lost: there must be none
foreach instance [$block getInsts] {
    if {[[$instance getBBox] yMax] <= $strip_bottom} continue
    foreach box [[$instance getMaster] getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $pin_layers} {
            error "abstract: [$instance getName] has its own $pin_layers shapes inside the north pin strip"
        }
    }
    foreach terminal [[$instance getMaster] getMTerms] {
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $pin_layers} {
                    error "abstract: [$instance getName] has pins on $pin_layers inside the north pin strip"
                }
            }
        }
    }
}

# Write the coarse abstract with its pin layers cut back to the strip, and the strip's own metal as
# obstructions
set input [open $coarse_lef]
set output [open $out/$design.lef w]
set in_obstructions 0
set cut 0
set kept 0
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
                dict for {layer boxes} $obstruction_shapes {
                    puts $output "    LAYER $layer ;"
                    foreach box $boxes {
                        puts $output [rectangle_line $box]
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
file delete $coarse_lef

set saved 1
puts "abstract: $cut coarse obstructions cut back to the north pin strip; inside it, $kept shapes on $pin_layers\
    and $strip_cut_layers as drawn, and $left_out of the pins' own nets left out under their pins"
puts "abstract: wrote $out/$design.lef"
