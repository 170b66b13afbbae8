include = "signoff/chest.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/chest/synth/chest.v"
def = "build/chest/6_final.def"
gds = "build/chest/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[power]
workload = "test=workload"
