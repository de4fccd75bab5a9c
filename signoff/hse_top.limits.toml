kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_grow_cycles_per_kpass"
max = 1500

[[goal]]
figure = "shrink_cycles_per_kpass_at_8_lanes"
value = "bench_shrink_cycles_per_kpass * bench_lanes / 8"
max = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 16
