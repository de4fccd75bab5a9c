# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the top holds scan and BIST off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]

# CROSSINGS
# clk and ring_clk are unrelated here. Every crossing ends in a two-stage synchronizer or in
# data held under a synchronized request, so a bound of one capturing period replaces the check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and counter snapshots into the ring domain, bounded by one ring_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
