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
