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
source [file join [file dirname [info script]] scan.sdc]

# CROSSINGS
# Setup across clk and ring_clk is bounded as in func mode. Hold stays timed, because shift runs
# both clocks in phase and the flow must repair those paths too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring domain, one ring_clk period.
set_max_delay 3772 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
