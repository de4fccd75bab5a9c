# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
source [file join [file dirname [info script]] mode.sdc]
set_tap_mode 01
# Scan capture: functional paths into the scan flops.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]

# CROSSINGS
# The test program pulses only one of clk and ring_clk in a capture cycle, so no path launches
# on one and captures on the other. The crossings keep a bound of one capturing period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between clocks that never pulse in the same capture cycle.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring domain.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between clocks that never pulse in the same capture cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# TCK CROSSINGS
# tck is unrelated to the other clocks in every mode. The mode and BIST start bits enter clk through
# synchronizers, so they are bounded by one clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status is read only after done is set and no longer changes, so one tck period bounds it.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
