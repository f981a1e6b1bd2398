# Bank final stage

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the database and its DEF ahead of extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
set saved 1
puts "== saved $out/$design.odb"

# Extract the wires, read the constraints on them and report each corner
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $out/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
        > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_clock_skew > $out/clock_skew.rpt

# Report figures
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set figures [open $out/figures.txt w]
puts $figures [format "setup_wns_ns %.4f" [expr {min(0, [sta::worst_slack_cmd max]) * 1e9}]]
puts $figures [format "setup_worst_slack_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "hold_worst_slack_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
close $figures
puts [read [open $out/figures.txt]]
