# Limits of the top level, from the Clarkia-SPC specification
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the specification's estimate of 15,000 cells in the top
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.005, 0.035]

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

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_resume_regs_per_cycle"
min = 8.0

[[goal]]
figure = "bench_park_regs_per_cycle"
min = 8.0

# Outline at RTL freeze: the row of eight partitions at 50 % utilization, their channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 331437
