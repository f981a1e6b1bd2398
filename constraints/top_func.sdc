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

# Sort the scan ports by the clock of the flops that they meet, through port, repair and hold buffers
# A chain never crosses a clock domain, so each scan port meets flops of one clock. A port that meets no aclk
# flop, as before the chains are stitched, counts with clk.
set aclk_flops {}
foreach flop [all_registers -clock aclk -cells] { dict set aclk_flops [get_full_name $flop] 1 }
proc scan_port_meets_aclk {port aclk_flops} {
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set other [expr {$side eq "input" ? "output" : "input"}]
    set nets [get_nets -quiet [get_full_name $port]]
    for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $side"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $aclk_flops [get_full_name $cell]]} { return 1 }
            set outward [get_pins -quiet -of_objects $cell -filter "direction == $other"]
            if {[llength $outward] == 1} { lappend next [get_nets -quiet -of_objects $outward] }
        }
        set nets [concat {*}$next]
    }
    return 0
}
set core_scan_inputs {}
set axi_scan_inputs {}
foreach port [get_ports -quiet scan_in*] {
    if {[scan_port_meets_aclk $port $aclk_flops]} { lappend axi_scan_inputs $port } else { lappend core_scan_inputs $port }
}
set core_scan_outputs {}
set axi_scan_outputs {}
foreach port [get_ports -quiet scan_out*] {
    if {[scan_port_meets_aclk $port $aclk_flops]} { lappend axi_scan_outputs $port } else { lappend core_scan_outputs $port }
}

# Bound the scan ports' wires to one period of their chain's clock. With scan_en held low they carry nothing,
# and the specification gives them a budget only in the shift mode.
if {[llength $core_scan_inputs]} { set_max_delay -ignore_clock_latency 1111 -from $core_scan_inputs }
if {[llength $core_scan_outputs]} { set_max_delay -ignore_clock_latency 1111 -to $core_scan_outputs }
if {[llength $axi_scan_inputs]} { set_max_delay -ignore_clock_latency 2222 -from $axi_scan_inputs }
if {[llength $axi_scan_outputs]} { set_max_delay -ignore_clock_latency 2222 -to $axi_scan_outputs }
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
