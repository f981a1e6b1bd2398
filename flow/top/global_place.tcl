# Top level first global placement

# Read the banks' timing view
if {[file exists $bank_lib]} { read_liberty $bank_lib }
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fence the arbiter's registers: each half under its four banks, the centre stage beside the L1 pins
set strip_top [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set strip_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set west_middle [expr {([[[bank_instance 0] getBBox] xMin] + [[[bank_instance 3] getBBox] xMax]) / 2}]
set east_middle [expr {([[[bank_instance 4] getBBox] xMin] + [[[bank_instance 7] getBBox] xMax]) / 2}]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set half_width [expr {round($arbiter_width * $units / 2)}]
dict for {stage pattern} $arbiter_stages {
    set middle [dict get [list west $west_middle east $east_middle centre $centre] $stage]
    set region [odb::dbRegion_create $block arbiter_$stage]
    odb::dbBox_create $region [expr {$middle - $half_width}] $strip_bottom [expr {$middle + $half_width}] $strip_top
    set members 0
    foreach instance [$block getInsts] {
        if {[$instance getRegion] eq "NULL" && [string match $pattern [string map {\\ {}} [$instance getName]]]} {
            $region addInst $instance
            incr members
        }
    }
    if {$members == 0} { error "global_place: no register matches the arbiter's $stage stage" }
    puts "global_place: $members registers of the arbiter's $stage stage fenced"
}

# Place once, so that the scan chains can be stitched by location
global_placement -density $place_density
