# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
# ring_clk runs at four clk periods here, a little faster than in func, so that the two clocks
# share edges and the timer can check hold across them as shift mode does.
create_clock -name ring_clk -period 3772 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Implementation runs with scan_en and bist_mode left free, so that placement and
# repair see the scan and BIST paths of every mode at the functional clocks.
source [file join [file dirname [info script]] interface.sdc]

# SCAN-ONLY PATHS
# scan_en is held low in func, bist and capture (case analysis in their SDCs), and it and the chain
# ports change only in shift, where the tester clocks clk and ring_clk in phase at 10 ns and drives
# and strobes the ports at 40% of that period. Their paths here get the shift mode's port delays and
# ten clk periods (9.43 ns, less than the 10 ns of shift), or 10 ns where ring_clk is the other end,
# and hold stays on the launching edge. shift.sdc times them at the real period. Timed at 943 ps,
# scan_en into 13,700 SE pins set the placed lane's worst slack (-237.15 ps, run r18's placement).
set scan_arrival [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_arrival -max 4000 $scan_inputs
set_input_delay {*}$scan_arrival -min 0 $scan_inputs
set_output_delay {*}$scan_arrival -max 4000 $scan_outputs
set_output_delay {*}$scan_arrival -min 0 $scan_outputs
# The scan ports act only in shift, whose clk period is 10 ns.
set_multicycle_path -setup 10 -from $scan_inputs -to [get_clocks clk]
# Hold of the scan port paths stays on the launching edge.
set_multicycle_path -hold 9 -from $scan_inputs -to [get_clocks clk]
# Chain ends in clk toward scan_out, at the 10 ns of shift.
set_multicycle_path -setup 10 -from [get_clocks clk] -to $scan_outputs
# Hold of the chain ends stays on the launching edge.
set_multicycle_path -hold 9 -from [get_clocks clk] -to $scan_outputs
# In shift ring_clk runs in phase with clk at 10 ns, so its scan flops get that period toward the ports.
set_max_delay 10000 -from $scan_inputs -to [get_clocks ring_clk]
# Chain ends in ring_clk toward scan_out, at the same period.
set_max_delay 10000 -from [get_clocks ring_clk] -to $scan_outputs

# CROSSINGS
# Setup across clk and ring_clk is bounded as in func mode. Hold stays timed, because shift runs
# both clocks in phase and the flow must repair those paths too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring domain, one ring_clk period.
set_max_delay 3772 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
