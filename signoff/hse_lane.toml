include = "signoff/hse_lane.limits.toml"
design = "designs/hse_lane.json"

[files]
synth = "build/lane/results/asap7/hse_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/hse_lane/base/6_final.odb"
gds = "build/lane/results/asap7/hse_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
