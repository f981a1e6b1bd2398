# Bank placement reports

# Estimate wires from the placement
estimate_parasitics -placement

# Check the constraints
# Unconstrained endpoints, missing port delays and unclocked registers stop the run.
check_setup -verbose > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
    puts [read [open $out/check_setup.rpt]]
    error "reports: check_setup found gaps in the constraints"
}

# Check the supplies
# Every cell's supply pins must be on VDD or VSS, and both grids must be whole.
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unpowered }
    }
}
if {$unpowered} { error "reports: $unpowered supply pins are unconnected" }
foreach net {VDD VSS} { check_power_grid -net $net }

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set worst [sta::worst_slack_cmd max]
set wns [expr {min(0, $worst)}]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Report size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

# Write the figures
set figures [open $out/figures.txt w]
puts $figures [format "setup_worst_slack_ns %.4f" [expr {$worst * 1e9}]]
puts $figures [format "setup_wns_ns %.4f" [expr {$wns * 1e9}]]
puts $figures [format "setup_tns_ns %.4f" [expr {$tns * 1e9}]]
puts $figures [format "hold_wns_ns %.4f" [expr {$hold * 1e9}]]
puts $figures [format "cells %d" [llength [$block getInsts]]]
puts $figures [format "scan_flops %d" $flops]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "core_area_um2 %.1f" $core_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [read [open $out/figures.txt]]

# Write the placed netlist
write_verilog $out/$design.v

# Write early views of the partition for the top
# They come before the clock tree and routing, so the top must take their timing as an estimate.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_timing_model -library_name ${design}_placed_slow $out/${design}_placed_slow.lib
