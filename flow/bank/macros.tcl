# Bank macros

# Find the SRAMs by master, in the order of their instance names
set data_rams {}
set header_rams {}
foreach pair [lsort -dictionary -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
    set inst [lindex $pair 1]
    set master [[$inst getMaster] getName]
    if {$master eq $data_sram} { lappend data_rams $inst }
    if {$master eq $header_sram} { lappend header_rams $inst }
}
if {[llength $data_rams] != 4 || [llength $header_rams] != 2} {
    error "macros: expected 4 $data_sram and 2 $header_sram, found [llength $data_rams] and [llength $header_rams]"
}

# Stack each column from the north band down
# The west column is mirrored so that the pins on the macros' left edge face the centre channel.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set columns [list \
    [list MY $core_left [lindex $data_rams 0] [lindex $data_rams 1] [lindex $header_rams 0]] \
    [list R0 $core_right [lindex $data_rams 2] [lindex $data_rams 3] [lindex $header_rams 1]]]
foreach column $columns {
    lassign $column orientation edge
    set top [expr {$core_top - $north_band}]
    foreach inst [lrange $column 2 end] {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($units)}]
        set height [expr {[$master getHeight] / double($units)}]
        set x [expr {$orientation eq "MY" ? $edge : floor(($edge - $width) / $site_width) * $site_width}]
        set y [expr {floor(($top - $height) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set top $y
        puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
    }
}
