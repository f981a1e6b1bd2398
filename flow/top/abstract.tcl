# Top abstract

# Write the abstract with every layer in use closed over the outline
# The top uses M1 to M8 and has its supply straps and pins on M8, so only M9 can cross it in the shader core.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
set saved 1
puts "abstract: wrote $out/$design.lef"
