# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan capture: functional paths into the scan flops.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]

# CROSSINGS
# The test program pulses only one of clk and ring_clk in a capture cycle, so no path launches on
# one and captures on the other. The crossings keep the functional structure's bound of one
# capturing period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between clocks that never pulse in the same capture cycle.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between clocks that never pulse in the same capture cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
