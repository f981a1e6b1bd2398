include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth/spc_bank.v"
def = "build/bank/final/spc_bank.def"
gds = "build/bank/final/spc_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
