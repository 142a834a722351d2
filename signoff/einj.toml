include = "signoff/einj.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/einj/synth.v"
def = "build/einj/final.def"
gds = "build/einj/final.gds"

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

# scan pins sit beside the tester's shift clock, 30% of its 10 ns
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# in shift mode the PHY and register pins keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# the PHY and the register master sit next to the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
