# Top level reports

set reports $out/reports
file mkdir $reports
if {![info exists report_parasitics]} {
    estimate_parasitics -placement
}
if {![file exists $bank_lib]} {
    puts "reports: no bank timing view at $bank_lib, so paths into and out of the banks are not timed"
}

# Report setup and hold with derates and uncertainty, over the corners of the session
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
if {[info exists ::clock_tree_built]} {
    report_clock_skew > $reports/clock_skew.rpt
}

# Write the figures
set figures [open $out/figures.txt w]
puts $figures "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
if {[info exists corners] && [llength $corners] > 1} {
    foreach corner $corners {
        foreach side {max min} name {setup hold} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
            puts $figures "worst_${name}_slack_${corner}_ps [format %.1f [sta::time_sta_ui $slack]]"
        }
    }
}
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "cells [llength [$block getInsts]]"
set cell_area 0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}] }
}
puts $figures "cell_area_um2 [format %.1f [expr {$cell_area / $units / $units}]]"
close $figures
puts [exec cat $out/figures.txt]

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
