# Top abstract

# Write the abstract with every layer in use closed over the outline
set coarse_lef $out/$design.coarse.lef
write_abstract_lef -bloat_occupied_layers $coarse_lef

# Convert database units to LEF rectangles
proc rectangle_line {box} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($::units)} }]
}

# Find the bands along the sides with signal pins, and the pins' own metal
# Closed right over its pins, the abstract leaves a router no access point on them (DRT-0073 when a probe design
# routed onto the top's pins). Along each side with pins, the band from the edge to the core is therefore drawn as
# it is, every shape of the top there an obstruction, and only the rest of each layer is closed. No cell stands
# in the bands. A pin's own net is left out on the pin's layer and width from the edge to pin_clearance beyond the
# pin's inner end, where a wire onto the pin may end.
set pin_clearance [expr {round(0.1 * $units)}]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set depth [dict create north 0 south 0 west 0 east 0]
set pin_keep_out [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$y1 == $die_y1} {
                dict set depth north [expr {$die_y1 - [$core yMax]}]
                set keep_out [list $x0 [expr {$y0 - $pin_clearance}] $x1 $y1]
            } elseif {$y0 == $die_y0} {
                dict set depth south [expr {[$core yMin] - $die_y0}]
                set keep_out [list $x0 $y0 $x1 [expr {$y1 + $pin_clearance}]]
            } elseif {$x0 == $die_x0} {
                dict set depth west [expr {[$core xMin] - $die_x0}]
                set keep_out [list $x0 $y0 [expr {$x1 + $pin_clearance}] $y1]
            } elseif {$x1 == $die_x1} {
                dict set depth east [expr {$die_x1 - [$core xMax]}]
                set keep_out [list [expr {$x0 - $pin_clearance}] $y0 $x1 $y1]
            } else {
                error "abstract: pin [$port getName] does not touch the outline"
            }
            dict lappend pin_keep_out [[$port getNet] getName] [list [[$box getTechLayer] getName] {*}$keep_out]
        }
    }
}

# Lay out the bands, north and south over the whole width, west and east between them
set inner [list [expr {$die_x0 + [dict get $depth west]}] [expr {$die_y0 + [dict get $depth south]}] \
    [expr {$die_x1 - [dict get $depth east]}] [expr {$die_y1 - [dict get $depth north]}]]
lassign $inner inner_x0 inner_y0 inner_x1 inner_y1
set bands {}
foreach band [list [list $die_x0 $inner_y1 $die_x1 $die_y1] [list $die_x0 $die_y0 $die_x1 $inner_y0] \
    [list $die_x0 $inner_y0 $inner_x0 $inner_y1] [list $inner_x1 $inner_y0 $die_x1 $inner_y1]] {
    lassign $band x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} { lappend bands $band }
}

# Check that no cell reaches into a band
foreach instance [$block getInsts] {
    set box [$instance getBBox]
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "abstract: [$instance getName] reaches into the band $band"
        }
    }
}

# Boxes less one box
proc subtract {boxes cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $cut_x0 || $x0 >= $cut_x1 || $y1 <= $cut_y0 || $y0 >= $cut_y1} {
            lappend result $box
            continue
        }
        if {$y0 < $cut_y0} { lappend result [list $x0 $y0 $x1 $cut_y0] }
        if {$y1 > $cut_y1} { lappend result [list $x0 $cut_y1 $x1 $y1] }
        set middle_y0 [expr {max($y0, $cut_y0)}]
        set middle_y1 [expr {min($y1, $cut_y1)}]
        if {$x0 < $cut_x0} { lappend result [list $x0 $middle_y0 $cut_x0 $middle_y1] }
        if {$x1 > $cut_x1} { lappend result [list $cut_x1 $middle_y0 $x1 $middle_y1] }
    }
    return $result
}

# Keep the parts of a shape inside the bands, less the keep-out of its net's pins on its layer
set band_shapes [dict create]
proc keep_shape {net layer x0 y0 x1 y1} {
    foreach band $::bands {
        lassign $band band_x0 band_y0 band_x1 band_y1
        if {$x1 <= $band_x0 || $x0 >= $band_x1 || $y1 <= $band_y0 || $y0 >= $band_y1} continue
        set parts [list [list [expr {max($x0, $band_x0)}] [expr {max($y0, $band_y0)}] \
            [expr {min($x1, $band_x1)}] [expr {min($y1, $band_y1)}]]]
        if {[dict exists $::pin_keep_out $net]} {
            foreach keep_out [dict get $::pin_keep_out $net] {
                if {[lindex $keep_out 0] eq $layer} { set parts [subtract $parts [lrange $keep_out 1 end]] }
            }
        }
        foreach part $parts {
            lassign $part part_x0 part_y0 part_x1 part_y1
            if {$part_x1 > $part_x0 && $part_y1 > $part_y0} { dict lappend ::band_shapes $layer $part }
        }
    }
}
proc keep_via {net via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        keep_shape $net [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Collect the wires and special wires in the bands
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                keep_via $name $via {*}[$shape getViaXY]
            } else {
                keep_shape $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                keep_via $name $via {*}[$box getViaXY]
            } else {
                keep_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Find the layers above the signal routing that carry the supply pins
# Their only metal is the supply straps, which the supply pins already draw, so their obstruction is left out and
# a router can join the straps from above. Any other metal there stops the run.
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set supply_boxes [dict create]
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                dict lappend supply_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level} continue
            set name [[$box getTechLayer] getName]
            set covered 0
            foreach pin_box [expr {[dict exists $supply_boxes $name] ? [dict get $supply_boxes $name] : {}}] {
                lassign $pin_box x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} { error "abstract: [$net getName] has metal on $name that no supply pin covers" }
        }
    }
}

# Write the coarse abstract with each closed metal layer cut back to the bands, the shapes in the bands, and the
# supply pin layers open
set input [open $coarse_lef]
set output [open $out/$design.lef w]
set in_obstructions 0
set layer ""
set closed 0
set kept 0
while {[gets $input line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        OBS { set in_obstructions 1 }
        LAYER {
            if {$in_obstructions} {
                set layer [lindex $words 1]
                if {[dict exists $supply_boxes $layer]} continue
            }
        }
        RECT {
            if {$in_obstructions && [string match {M[0-9]*} $layer]} {
                if {![dict exists $supply_boxes $layer]} {
                    puts $output [rectangle_line $inner]
                    incr closed
                }
                continue
            }
        }
        END {
            if {$in_obstructions && [llength $words] == 1} {
                dict for {shape_layer boxes} $band_shapes {
                    if {[dict exists $supply_boxes $shape_layer]} continue
                    puts $output "    LAYER $shape_layer ;"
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
set band_sizes [lmap {side size} $depth { if {!$size} continue; format "%s %.2f um" $side [expr {$size / double($units)}] }]
puts "abstract: $closed metal layers closed inside the bands ([join $band_sizes {, }])"
puts "abstract: $kept shapes drawn in the bands on [lsort [dict keys $band_shapes]]; [dict keys $supply_boxes] left to\
    the supply pins"
puts "abstract: wrote $out/$design.lef"
