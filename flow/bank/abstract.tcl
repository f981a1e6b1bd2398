# Bank abstract

# Take the blockages of the reserved band and the north pin strip off M6
# The abstract would carry them as obstructions and close the band to the top's buses, which may use every
# M6 track there apart from the partition's supply straps, and the north pins to the top's wires.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Write the abstract with each shape grown, not each layer blocked whole
write_abstract_lef $out/$design.lef
set saved 1
puts "abstract: wrote $out/$design.lef"
