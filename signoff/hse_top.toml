include = "signoff/hse_top.limits.toml"
design = "designs/hse_top.json"

[files]
synth = "build/top/results/asap7/hse_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/hse_top/base/6_final.odb"
gds = "build/top/results/asap7/hse_top/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hse_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hse_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hse_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hse_top/bist.sdc"]
