# Synthesis of one level

# Take the level, top, sources and folder from the make rule, and the flavours and effort from the settings
source flow/common.tcl
source flow/$::env(SYNTH_LEVEL)/settings.tcl
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set flavours [expr {[info exists synth_flavours] ? $synth_flavours : $vt_flavours}]
set effort [expr {[info exists synth_effort] ? $synth_effort : "medium"}]
file mkdir $out

# Read libraries and sources
set_thread_count 4
read_liberty -dont_use $dont_use_cells {*}[corner_libs SS $flavours]
read_slang -top $top {*}$::env(SYNTH_FILES)

# Keep every register of the RTL by name, in its own polarity, for the equivalence and scan steps
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high

# Read the constraints
link_design $top
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# Build
synthesize -effort $effort -stages $out/stages
write_netlist $out/$top.v

# Report
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
