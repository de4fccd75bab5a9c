include = "signoff/hse_lane.limits.toml"
design = "designs/hse_lane.json"

[files]
synth = "build/lane/results/asap7/hse_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/hse_lane/base/6_final.odb"
gds = "build/lane/results/asap7/hse_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hse_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hse_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hse_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hse_lane/bist.sdc"]
