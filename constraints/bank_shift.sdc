# Bank partition, scan shift mode
# Times are in ps and loads in fF, the units of the cell library.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold scan_en high, since the chains shift in this mode and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]
# Hold the reset inactive, since the clock controller keeps rst_n high while scan_en is high.
set_case_analysis 1 [get_ports rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set inputs [get_ports -filter "direction == input" {rst_n rf_* seq_* l1_* cfg_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
