# Limits of the bank partition, from the Clarkia-SPC specification
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the specification's estimate of 25,000 cells a partition
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5 }

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[goal]]
figure = "bench_fill_latency_cycles"
max = 8

[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0

# Outline at RTL freeze, from the 50 % partition utilization
[[goal]]
figure = "die_area_um2"
max = 33654
