# Top level first global placement

# Read the banks' timing view
read_bank_views
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches
# The rf_ ports reach bank pins, which are no buffer, so each gets one in the north band. Clock inputs and
# scan_en, held by case analysis, are left to their trees.
set cells [llength [$block getInsts]]
buffer_ports -buffer_cell $port_buffer
puts "global_place: [expr {[llength [$block getInsts]] - $cells}] port buffers"

# Fence the rf_ port buffers into the north band, and keep every other cell out of it
set bank_top [[[bank_instance 0] getBBox] yMax]
set north_rows [lsearch -all -inline -not [lmap row [$block getRows] {
    expr {[[$row getBBox] yMin] > $bank_top ? [$row getBBox] : ""}
}] {}]
set north_band [odb::dbRegion_create $block north_band]
$north_band setRegionType EXCLUSIVE
odb::dbBox_create $north_band [[$block getCoreArea] xMin] [tcl::mathfunc::min {*}[lmap box $north_rows { $box yMin }]] \
    [[$block getCoreArea] xMax] [tcl::mathfunc::max {*}[lmap box $north_rows { $box yMax }]]
set fenced 0
foreach port [$block getBTerms] {
    if {![string match rf_* [$port getName]]} continue
    foreach pin [[$port getNet] getITerms] {
        if {[[[$pin getInst] getMaster] getName] ne $bank_master} {
            $north_band addInst [$pin getInst]
            incr fenced
        }
    }
}
puts "global_place: $fenced rf_ port buffers fenced into the north band"

# Place once, so that the scan chains can be stitched by location
global_placement -density $place_density

# Report where the arbiter's stages landed
# They are not fenced, since a fence pushes every other cell out and piles it along its edges. Each half's 4:1
# stage should sit under its four banks and the rest at the centre beside the L1 pins.
set counted {}
dict for {stage pattern} $arbiter_stages {
    set xs {}
    foreach instance [$block getInsts] {
        set name [string map {\\ {}} [$instance getName]]
        if {[string match $pattern $name] && ![dict exists $counted $name]} {
            dict set counted $name $stage
            lappend xs [expr {[lindex [$instance getLocation] 0] / double($units)}]
        }
    }
    if {![llength $xs]} { error "global_place: no register matches the arbiter's $stage stage" }
    set xs [lsort -real $xs]
    puts [format "global_place: arbiter %s stage, %d registers, x from %.0f to %.0f um, median %.0f um" $stage \
        [llength $xs] [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {[llength $xs] / 2}]]]
}
