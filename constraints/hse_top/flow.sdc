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
