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

# Write the constraints as read, for the check of their hold uncertainty
write_sdc -no_timestamp $::env(FLAT_OUT)/constraints_${mode}_${corner}.sdc
puts "flat timing time unit: [sta::unit_scale time]"

# Report the worst paths
set reports $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_${mode}_${corner}.rpt
check_setup -verbose > $reports/check_setup_${mode}_${corner}.rpt

# Print the reference arrival of the port budgets and the clock latency at the worst endpoints
# The helper takes the mean over every register of the clock. Read flat, those are mostly the partitions'
# registers, while the top's sign-off sees only the strip's.
proc clock_latency {pin} {
    expr {([$pin arrival rise min] + [$pin arrival rise max]) / 2}
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] 3]
    if {$reference eq ""} {
        puts "flat timing reference: $name in $mode at $corner has no propagated latency"
        continue
    }
    set groups {strip {} partitions {}}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $name] {
        if {[get_property [$pin instance] is_macro] || [get_property [$pin instance] is_memory]} continue
        set group strip
        foreach instance $::env(FLAT_INSTANCES) {
            if {[string first $instance/ [get_full_name $pin]] == 0} { set group partitions }
        }
        dict lappend groups $group [clock_latency $pin]
    }
    set text ""
    dict for {group values} $groups {
        if {[llength $values]} {
            append text [format ", %d %s registers at %.1f ps" [llength $values] $group \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]]
        }
    }
    puts [format "flat timing reference: %s in %s at %s, mean %.1f ps, reference pin %s at %.1f ps%s" \
        $name $mode $corner [expr {[sta::time_ui_sta [mean_clock_arrival $name]] * 1e12}] [get_full_name $reference] \
        [expr {[clock_latency $reference] * 1e12}] $text]
}
foreach end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "flat timing endpoint: %s at %s, %s from %s, slack %.1f ps, capture clock latency %.1f ps" \
        $mode $corner [get_full_name [$end pin]] [get_full_name [$end startpoint]] [expr {[$end slack] * 1e12}] \
        [expr {[$end target_clk_delay] * 1e12}]]
}

# Write the figures
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd max]
puts [format "flat timing result: mode %s corner %s setup_ns %.4f hold_ns %.4f setup_tns_ns %.4f" \
    $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {$total * 1e9}]]
