include = "signoff/top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/spc_top.v"
def = "build/top/final/spc_top.def"
gds = "build/top/final/spc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "spc_bank"
lef = "build/bank/final/spc_bank.lef"
gds = "build/bank/final/spc_bank.gds"
lib = { slow = "build/bank/final/spc_bank_slow.lib", typical = "build/bank/final/spc_bank_typical.lib", fast = "build/bank/final/spc_bank_fast.lib" }
