include = "signoff/einj.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/einj/synth/einj.v"
def = "build/einj/final/einj.def"
gds = "build/einj/final/einj.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/einj_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/einj_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/einj_mbist.sdc"]
