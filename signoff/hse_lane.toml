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

# PORT BUDGETS
# The lane's ports face registers of the top one broadcast or merge stage away; the plan derives 400 ps.
[[timing.port]]
name = ["in_data*", "in_sel*", "in_sop*", "in_eop*", "in_bytes*", "in_user*", "in_rc_data*", "in_rc_sel", "in_rc_sop", "in_rc_eop", "in_rc_bytes*", "in_rc_user*", "out_ready", "rc_grant", "rst", "dp_rst", "bist_mode", "bist_start", "ring_rst"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_data*", "out_valid*", "out_eop*", "out_bytes*", "out_user*", "out_skip", "rc_data*", "rc_valid", "rc_sop", "rc_eop", "rc_bytes*", "rc_user*", "rc_req", "in_room", "in_rc_room", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
