include = "signoff/bank.limits.toml"
design = "designs/bank.json"

# The RTL is unchanged in B0, so the A0 synthesis stands, and the layout is the ECO on the routed A0 database.
[files]
synth = "build/bank/synth/spc_bank.v"
def = "build/bank_b0/final/spc_bank.def"
gds = "build/bank_b0/final/spc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_b0_shift.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["seq_*", "cfg_*", "scan_in*", "scan_out*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# The ECO starts from the routed A0 layout that the A0 sign-off reads. Placement is not kept, because the ECO may
# move cells by up to 2 um, and the project's own check holds every move to that.
[frozen]
start = "build/bank/final/spc_bank.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]
