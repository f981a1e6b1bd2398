# Bank floorplan

# Sum the cell and macro area
# Flip-flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> size flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($units * $units)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core for the utilization after placement
# Taps take one cell every tap distance in each row, counted here as 1 % of the core.
set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area) / ($utilization - 0.01)}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Keep the outline at RTL freeze
lassign $frozen_die die_width die_height
puts [format "floorplan: die kept at %.3f x %.3f um, the outline at RTL freeze, %.1f %% of the size above" \
    $die_width $die_height [expr {100.0 * $die_width * $die_height / (($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin))}]]

# Make the die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $signal_layers
