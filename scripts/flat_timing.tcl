# Flat timing of the top with its partitions

# Read the kit at one corner
source flow/common.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
foreach library [corner_libs $corner {R L SL}] { read_liberty $library }

# Read both levels and link them flat
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)
puts "flat timing: $mode at $corner, [llength [get_cells -hierarchical *]] cells"

# Read each level's parasitics, a partition's once for each instance
# Any warning while they are read stops the run, because a net left without them would be timed as ideal.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    utl::teeStringBegin
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $::env(FLAT_INSTANCES) {
        read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
    }
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} [utl::teeStringEnd]]} {
        error "flat timing: warnings while reading the parasitics, which may not match the netlists"
    }
    puts "flat timing: parasitics of the top and of [llength $::env(FLAT_INSTANCES)] partitions read"
}

# Stop on a loaded net that has no parasitics at all
# Nets that cross a partition's edge are split between the two files, so a partial annotation is only reported.
# Outputs that drive no load (such as unused carry outputs) have no parasitics and are let through.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "flat timing: no annotation count in the report"
    }
    set loaded 0
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
    }
    puts "flat timing: $unannotated drivers without parasitics, $loaded of them with loads"
    if {$loaded > 0} { error "flat timing: $loaded loaded drivers have no parasitics" }
}

# Read the mode's constraints as sign-off does
# The clock trees are built only in the final layouts, so an estimate on placed netlists keeps ideal clocks.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Report the worst paths
set reports $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_${mode}_${corner}.rpt
check_setup -verbose > $reports/check_setup_${mode}_${corner}.rpt

# Write the figures
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd max]
puts [format "flat timing result: mode %s corner %s setup_ns %.4f hold_ns %.4f setup_tns_ns %.4f" \
    $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {$total * 1e9}]]
