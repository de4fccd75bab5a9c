# CLOCKS
# The tester drives both clocks in phase, so they are timed as one domain with no exception.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en stays free: with it held high the timer passes no edge through the clock gates, and their
# registers would go untimed. Functional paths are then timed too, at the shift period.

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]
