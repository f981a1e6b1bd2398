# Bank abstract

# Take the reserved band's blockage off M6
# The abstract would carry it as an obstruction and close the band to the top's buses, which may use every
# M6 track there apart from the partition's supply straps.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Write the abstract with each shape grown, not each layer blocked whole
write_abstract_lef $out/$design.lef
set saved 1
puts "abstract: wrote $out/$design.lef"
