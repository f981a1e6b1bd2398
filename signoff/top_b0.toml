related_clocks = [["clk", "aclk"]]
include = "signoff/top.limits.toml"
design = "design.json"

# The RTL is unchanged in B0, so the A0 synthesis stands, and the layout is the ECO on the routed A0 database.
[files]
synth = "build/top/synth/spc_top.v"
def = "build/top_b0/final/spc_top.def"
gds = "build/top_b0/final/spc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_b0_shift.sdc"]

# B0 hold uncertainty
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.035]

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

# The B0 bank, with the report of its own B0 sign-off run
[[macro]]
name = "spc_bank"
lef = "build/bank_b0/final/spc_bank.lef"
gds = "build/bank_b0/final/spc_bank.gds"
lib = { slow = "build/bank_b0/final/spc_bank_slow.lib", typical = "build/bank_b0/final/spc_bank_typical.lib", fast = "build/bank_b0/final/spc_bank_fast.lib" }
report = "build/bank_b0/signoff/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
reason = "each reset is synchronized on assertion and release by two plain flops in its own domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so the banks' flops take D and the scan inputs carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and the RTL ties their scan outputs low"

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "L1 beats are 32-byte aligned, and the slave answers only OKAY or SLVERR, which differ in bit 1"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the registers are whole 32-bit words, and the slave ignores the protection type"

# The ECO starts from the routed A0 layout that the A0 sign-off reads. Placement is not kept, because the ECO may
# move cells by up to 2 um, and the project's own check holds every move to that.
[frozen]
start = "build/top/final/spc_top.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]
