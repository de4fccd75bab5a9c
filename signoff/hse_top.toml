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

[[macro]]
name = "hse_lane"
lef = "build/lane/results/asap7/hse_lane/base/hse_lane.lef"
gds = "build/lane/results/asap7/hse_lane/base/6_final.gds"
lib = { slow = "build/lane/results/asap7/hse_lane/base/hse_lane_slow.lib", fast = "build/lane/results/asap7/hse_lane/base/hse_lane_fast.lib" }

# RESET PINS
# rst_n and ring_rst_n are asynchronous in function but drive the reset pipelines directly in scan, so
# each is timed as an input at 40% of its own clock. trst_n is released with tck stopped.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 2.0]
