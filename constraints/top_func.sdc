# Top level, functional mode

# clocks
create_clock -name clk -period 1111 [get_ports clk]

# aclk is clk divided by two outside the block, rising edges aligned, so crossings are timed as synchronous paths.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk aclk}]

# The clk and aclk pins may be 25 ps apart at the block's edge, so every crossing carries that skew on top.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 60 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

# Hold scan shifting off; the chains only carry data in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 110 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only and sit inside the banks, so they are present only when the banks are read flat.
set typical_only [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 $typical_only
    set_timing_derate -late 1.10 $typical_only
}

source /opt/signoff/sdc.tcl

# register file links, north edge
set core_clock [at_mean_arrival clk]
set rf_inputs [get_ports rf_* -filter "direction == input"]
set rf_outputs [get_ports rf_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 445 $rf_inputs
set_input_delay {*}$core_clock -min 0 $rf_inputs
set_output_delay {*}$core_clock -max 445 $rf_outputs
set_output_delay {*}$core_clock -min 0 $rf_outputs

# scheduler link, south edge
set sch_inputs [get_ports sch_* -filter "direction == input"]
set sch_outputs [get_ports sch_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 500 $sch_inputs
set_input_delay {*}$core_clock -min 0 $sch_inputs
set_output_delay {*}$core_clock -max 500 $sch_outputs
set_output_delay {*}$core_clock -min 0 $sch_outputs

# L1 port, south edge
set l1_inputs [get_ports l1_* -filter "direction == input"]
set l1_outputs [get_ports l1_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 610 $l1_inputs
set_input_delay {*}$core_clock -min 0 $l1_inputs
set_output_delay {*}$core_clock -max 610 $l1_outputs
set_output_delay {*}$core_clock -min 0 $l1_outputs

# AXI4-Lite slave, west edge
set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi_clock -max 1100 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1100 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Bound the reset pins' wires to one period of their clock. Both are asynchronous and meet a two-stage synchronizer first.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2222 -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]

# Bound the scan ports' wires to one period of their chain's clock. With scan_en held low they carry nothing,
# and the specification gives them a budget only in the shift mode.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 132} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_max_delay -ignore_clock_latency 1111 -from $core_scan_inputs
set_max_delay -ignore_clock_latency 1111 -to $core_scan_outputs
set_max_delay -ignore_clock_latency 2222 -from [get_ports {scan_in[132]}]
set_max_delay -ignore_clock_latency 2222 -to [get_ports {scan_out[132]}]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
