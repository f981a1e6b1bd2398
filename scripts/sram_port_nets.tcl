# SRAM input and port nets against the B0 transition and hold limits

# Read the kit at one corner and the level's layout
source flow/common.tcl
set corner $::env(NETS_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $::env(NETS_LEFS) { read_lef $lef }
foreach library [corner_libs $corner {R L SL}] { read_liberty $library }
foreach library $::env(NETS_LIBS) { read_liberty $library }
read_def $::env(NETS_DEF)

# Take the sign-off parasitics, or estimate them from the placement
# Any warning while the parasitics are read stops the run, because a net left without them would be timed as ideal.
if {$::env(NETS_SPEF) ne ""} {
    utl::teeStringBegin
    read_spef $::env(NETS_SPEF)
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} [utl::teeStringEnd]]} {
        error "sram port nets: warnings while reading $::env(NETS_SPEF), which may not match $::env(NETS_DEF)"
    }
} else {
    source $rc_script
    estimate_parasitics -placement
}

# Read the functional constraints
set ::clock_tree_built $::env(NETS_CLOCK_TREE)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach sdc $::env(NETS_SDC) { read_sdc $sdc }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Collect the nets into SRAM inputs and the nets of the ports, leaving out the clocks
set clock_ports [get_ports $::env(NETS_CLOCKS)]
set nets {}
foreach sram [get_cells -quiet -filter "ref_name =~ fakeram_*"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} { dict set nets [get_full_name $net] sram }
    }
}
foreach port [get_ports *] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net]} { dict set nets [get_full_name $net] port }
}

# Write the worst slew and hold slack of each net
set table [open $::env(NETS_OUT) w]
foreach name [dict keys $nets] {
    set net [get_nets $name]
    set slew 0.0
    set hold 1e30
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} { set hold [expr {min($hold, $slack)}] }
    }
    puts $table [format "%s\t%s\t%.2f\t%.2f" [dict get $nets $name] $name $slew $hold]
}
close $table
puts "sram port nets: [dict size $nets] nets at $corner written to $::env(NETS_OUT)"
