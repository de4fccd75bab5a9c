include = "signoff/hse_lane.limits.toml"
patience = 4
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

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low. The flow swaps in scan flops at the floorplan and stitches the chains and their lockup latches after global placement."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, clocked by the launching side, where a chain passes from clk to ring_clk flops"

# CROSSINGS
# The ring node is the lane's only crossing between ring_clk and clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack", "u_ring_node.reload"]
reason = "Handshake levels of the ring node's transfer, each through a two-stage hse_sync"

# ring_rst comes from a ring_clk register of the top and resets the ring side synchronously, so
# only its path into clk is a crossing.
[[crossing]]
scheme = "reset"
from = ["ring_rst"]
to = ["u_ring_node.u_to_clk.stage1"]
reason = "The ring reset reaches the clk side of the ring node only through a two-stage hse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_cfg", "u_ring_node.snap"]
reason = "ring_cfg and snap stay unchanged from req rising until ack is seen back low, and the clk side takes them only while the synchronized req is high and ack is low"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stat_hold"]
reason = "stat_hold is written only in the cycle that raises ack, and the ring side copies it once the synchronized ack is high"

# One chain ends on the ring node's ring_clk flops, but every chain end passes an AND with scan_en,
# so scan_out is constant outside shift and no crossing reaches it.

# POWER
# The lane's activity comes from its first copy in the top's workload run, lengthened to 12 rounds
# of the case set (2,352 packets, 3,674 cycles of traffic at six lanes). The window skips the
# power-up of about 300 ns, and even at the ingress limit of one packet a cycle the traffic lasts
# past 2.2 us.
[power]
workload = "test=workload +repeat=12"
from_ns = 500
to_ns = 2200
