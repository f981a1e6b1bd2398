# Top level placement reports

set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
if {![file exists $bank_lib]} {
    puts "reports: no bank timing view at $bank_lib, so paths into and out of the banks are not timed"
}

# Report setup at SS with derates and uncertainty, and hold before the tree
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
check_setup -verbose > $reports/check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Write the figures
set figures [open $out/figures.txt w]
puts $figures "worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $figures "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $figures "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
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
