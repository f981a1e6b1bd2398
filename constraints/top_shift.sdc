# Top level, shift mode

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# The clock controller bypasses its divider while scan_en is high, so aclk is a clock of its own here, aligned with clk.
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 5 [get_clocks {clk aclk}]

# The clk and aclk pins may be 25 ps apart at the block's edge, so every crossing carries that skew on top.
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 60 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

# Hold shifting on and both resets released, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n aresetn}]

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

# clk ports: register file, scheduler, L1 and the clk scan chains
set core_clock [at_mean_arrival clk]
set core_ports [get_ports {rf_* sch_* l1_*}]
for {set chain 0} {$chain < 132} {incr chain} {
    lappend core_ports [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set core_inputs [get_ports $core_ports -filter "direction == input"]
set core_outputs [get_ports $core_ports -filter "direction == output"]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# aclk ports: AXI4-Lite slave and the AXI scan chain
set axi_clock [at_mean_arrival aclk]
set axi_inputs [get_ports {axi_* scan_in[132]} -filter "direction == input"]
set axi_outputs [get_ports {axi_* scan_out[132]} -filter "direction == output"]
set_input_delay {*}$axi_clock -max 2000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 2000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
