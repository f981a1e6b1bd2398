# Top level floorplan

# Read the banks' timing view
if {[file exists $bank_lib]} {
    read_liberty $bank_lib
} else {
    puts "floorplan: no bank timing view at $bank_lib, so paths into the banks are not timed"
}

# Size the die from the bank outline
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $units}]
set bank_height [expr {double([$bank getHeight]) / $units}]
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set bank_pitch [snap_up [expr {$bank_width + $channel_width}] $x_step]
set bank_x0 [snap_up $edge_margin $x_step]
set bank_y0 [snap_up $strip_height $y_step]
set die_width [snap_up [expr {2 * $bank_x0 + ($bank_count - 1) * $bank_pitch + $bank_width}] $x_step]
set die_height [snap_up [expr {$bank_y0 + $bank_height + $north_gap}] $y_step]
puts [format "floorplan: bank %.3f x %.3f um, pitch %.3f um, die %.3f x %.3f um" $bank_width $bank_height $bank_pitch $die_width $die_height]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
    -core_area "0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - $core_north_margin}]"
source $tracks_script

# Place the banks in one row, bank 0 at the west
set banks {}
for {set index 0} {$index < $bank_count} {incr index} {
    set instance [bank_instance $index]
    set x [expr {$bank_x0 + $index * $bank_pitch}]
    place_macro -macro_name [$instance getName] -location "$x $bank_y0" -orientation R0
    $instance setPlacementStatus FIRM
    lappend banks $instance
}

# Keep rows in the south strip and in the north band for the rf_ port buffers, clear of the banks' halo,
# since the channels are left to the top's wires
set bank_top [expr {$bank_y0 + $bank_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > ($bank_y0 - $row_gap) * $units && [$box yMin] < ($bank_top + $row_gap) * $units} {
        odb::dbRow_destroy $row
    }
}

# Keep the top's wires off the banks' own layers
# The banks' abstracts draw each of their shapes, and the router would thread M2 to M5 wires between them. Those
# layers are closed over every bank but for a strip along its north and south edges, where the pins are
# reached, and M6 is open only in the reserved band.
set m6 [$tech findLayer M6]
set edge [expr {round($bank_pin_reach * $units)}]
foreach instance $banks {
    set box [$instance getBBox]
    foreach layer $bank_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [expr {[$box yMin] + $edge}] \
            [$box xMax] [expr {[$box yMax] - $edge}]
    }
    set band_height [expr {ceil($band_share * [$box getDY] / double($units) / $band_step - 1e-9) * $band_step}]
    set band_top [expr {[$box yMin] + round($band_height * $units)}]
    odb::dbObstruction_create $block $m6 [$box xMin] $band_top [$box xMax] [$box yMax]
}
