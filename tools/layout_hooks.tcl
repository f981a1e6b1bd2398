# Layout tool hooks

# Build the clock tree with bounds on skew and on slew at the registers
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew
}

# Even out a clock tree after cells were added to it by hand
proc even_clock_tree {max_skew max_slew} {
    repair_clock_tree -max_skew $max_skew -max_slew $max_slew
}

# Keep every port's buffer through later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Repair slew and load, with the nets of ports under case analysis buffered as well
# Without the option the scan enable, held at 0 in the functional mode, would keep all its loads.
proc repair_slew_and_load {slew_margin} {
    repair_design -slew_margin $slew_margin -case_ports
}

# Extract the routed wires and time with them
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair setup and hold on extracted wires, routing each round again
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args "-ext_model_file $rules" -route_args "-output_drc $drc_report"
}

# Repair slew and load on extracted wires, and setup against its margin, routing each round again, with no hold
# repair: the routed repair pads every narrow hold endpoint, which took 1,331 hold buffers in the bank for 10 slew
# violations
proc repair_routed_slews {setup_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args "-ext_model_file $rules" -route_args "-output_drc $drc_report"
}

# Repair setup on failing paths alone
# Sizing every cell for slack and area at once made thousands of short paths fast enough to miss hold, and their
# hold buffers crowded the global routes.
proc repair_failing_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -few_cells
}
