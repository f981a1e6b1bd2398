# Cells of each unit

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

# Keep registers as the flow's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high

# Keep every module, with no logic moved across its ports, so that each cell stays in the unit that holds it
set_keep_hierarchy -all

# Read the constraints
link_design $top
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# Build
synthesize -effort $effort

# Report each module and the sum
report_cell_usage > $out/cells_by_module.rpt
report_design_area > $out/area.rpt
