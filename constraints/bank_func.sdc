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
set south_outputs [get_ports -filter "direction == output" {seq_* l1_* cfg_* scan_out*}]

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
# These pins face registers in the top's strip, whose wires run up to half the row (about 360 um) and
# through the arbiter's first mux. The top gets 600 ps of the 1076 ps left after uncertainty, and the bank,
# which registers these pins near its south edge, gets 476 ps.
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
