# Bank partition, functional mode
# Times are in ps and loads in fF, the units of the cell library.

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they are derated twice as far as the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Design rules
set_max_transition 110 [current_design]

# Mode
# Hold scan_en low so that the scan flops and clock gates are timed on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set north_inputs [get_ports -filter "direction == input" rf_*]
set north_outputs [get_ports -filter "direction == output" rf_*]
set south_inputs [get_ports -filter "direction == input" {rst_n seq_* l1_* cfg_* scan_in*}]
set sequencer_outputs [get_ports -filter "direction == output" {seq_* cfg_* scan_out*}]
set l1_outputs [get_ports -filter "direction == output" l1_*]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Register file link
# The top's rf_ ports stand right above these pins. The top's 445 ps budget grows by 25 ps for its port
# buffer and the stub down to the pin.
set_input_delay {*}$outside -max 470 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 470 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Sequencer, L1, configuration and reset
# These pins face registers in the top's strip. Inputs come over the top's broadcasts from the middle of the
# row (up to 360 um), so the top takes 600 ps of the 1076 ps left after uncertainty and the bank, which
# registers them near its south edge, gets 476 ps. Sequencer and configuration outputs travel as far back.
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 600 $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

# L1 requests
# The arbiter's first 4:1 level is registered under each half of the row, at most two bank widths from the
# pins, so the top takes 450 ps and the bank keeps 626 ps to choose the beat.
set_output_delay {*}$outside -max 450 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs
