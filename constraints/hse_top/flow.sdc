# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
# ring_clk and tck run at 4 and 20 clk periods here, a little faster than in func, so that the
# clocks share edges and the timer can check hold across them as shift mode does.
create_clock -name ring_clk -period 3772 [get_ports ring_clk]
create_clock -name tck -period 18860 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Implementation runs with the TAP mode and scan_en left free, so that placement and repair
# see the scan and BIST paths of every mode at the functional clocks.

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]

# SCAN-ONLY PATHS
# scan_en is held low in func and bist (case analysis in their SDCs), and it and the chain ports
# change only in shift and capture, where the tester clocks clk and ring_clk in phase at 10 ns and
# drives and strobes the ports at 40% of that period. Their paths here get the shift mode's port
# delays and ten clk periods (9.43 ns, less than the 10 ns of shift), or 10 ns where ring_clk is the
# other end, and hold stays on the launching edge. shift.sdc times them at the real period.
set scan_arrival [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_arrival -max 4000 $scan_inputs
set_output_delay {*}$scan_arrival -max 4000 $scan_outputs
# The scan ports act only in shift and capture, whose clk period is 10 ns.
set_multicycle_path -setup 10 -from $scan_inputs -to [get_clocks clk]
# Hold of the scan port paths stays on the launching edge.
set_multicycle_path -hold 9 -from $scan_inputs -to [get_clocks clk]
# Chain ends in clk toward scan_out, at the 10 ns of shift.
set_multicycle_path -setup 10 -from [get_clocks clk] -to $scan_outputs
# Hold of the chain ends stays on the launching edge.
set_multicycle_path -hold 9 -from [get_clocks clk] -to $scan_outputs
# scan_en reaches scan_out through the output gates, port to port. Shift gives that path its 10 ns
# between the two 4 ns port budgets, where ten clk periods would leave it 570 ps less.
set_max_delay 10000 -from $scan_inputs -to $scan_outputs
# In shift ring_clk runs in phase with clk at 10 ns, so its scan flops get that period toward the ports.
set_max_delay 10000 -from $scan_inputs -to [get_clocks ring_clk]
# Chain ends in ring_clk toward scan_out, at the same period.
set_max_delay 10000 -from [get_clocks ring_clk] -to $scan_outputs

# The core reset synchronizer passes rst_n straight to its output only while the TAP mode is scan, so
# the pin reaches the first reset registers after the synchronizer only in shift and capture, at
# 10 ns. In func and bist the mode register is held at 00 or 10 by case analysis, which removes the
# bypass, and the pin reaches only the synchronizer's first flop, which stays timed at one period.
set reset_bypass_ends [get_cells {rst_early* stop_early* ingress_stop_early* egress_stop_early*}]
# The reset bypass is selected only in scan mode, whose clk period is 10 ns.
set_multicycle_path -setup 10 -from [get_ports rst_n] -to $reset_bypass_ends
# Hold of the reset bypass stays on the launching edge.
set_multicycle_path -hold 9 -from [get_ports rst_n] -to $reset_bypass_ends

# Chain segments from the top into the lanes end in lockup latches that open on the low phase of the
# launching clock, so at the functional clock they get half a period. They move data only in shift,
# at 10 ns, and shift.sdc times them there.
set lane_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == hse_lane" *] -filter "direction == input && name =~ scan_in*"]
# Chain segments into the lanes act only in shift, whose clk period is 10 ns.
set_multicycle_path -setup 10 -to $lane_scan_inputs
# Hold of the chain segments into the lanes stays on the launching edge.
set_multicycle_path -hold 9 -to $lane_scan_inputs

# CROSSINGS
# Setup across clk and ring_clk is bounded as in func mode. Hold stays timed, because shift runs
# both clocks in phase and the flow must repair those paths too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring domain.
set_max_delay 3772 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# TCK CROSSINGS
# tck is unrelated to the other clocks in every mode. The mode and BIST start bits enter clk through
# synchronizers, so they are bounded by one clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status is read only after done is set and no longer changes, so one tck period bounds it.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# The TAP mode selects the reset synchronizers' scan bypass, so it reaches ring_clk registers too
# (ring_rst_q). tck and ring_clk are unrelated in every mode, as tck and clk are, and the sign-off
# modes hold the mode by case analysis, so the path exists only here, with the mode left free. It
# gets the same bound as tck into clk, one capturing period.
set_max_delay 3772 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks ring_clk]
