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

# SCAN DATA
# scan_en is held at 0 in this mode, so every scan flop's mux takes D, and a value on its SI pin
# reaches no register. A lane's scan_in pin reaches only the SI pins of its own chains, the first of
# them on clk. Paths into SI pins launched on the capturing flop's own clock, and paths from clk into
# the lanes' scan_in pins, are therefore false here (shift.sdc times them, setup and hold, at the shift
# clock). Paths that cross between clk and ring_clk keep their bound below. scripts/check_chains.py
# proves the structure on each routed database: every scan flop's SE and every lane's scan_en is on
# the scan_en tree, and the scan_in ports, at the lane as at the top, reach nothing but scan inputs.
# The synthesized netlist has no scan flops yet, and these exceptions are then left out.
set clk_scan_data [get_pins -quiet -of_objects [all_registers -cells -clock [get_clocks clk]] -filter "name == SI"]
set ring_scan_data [get_pins -quiet -of_objects [all_registers -cells -clock [get_clocks ring_clk]] -filter "name == SI"]
if {[llength $clk_scan_data]} {
  set lane_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == hse_lane" *] -filter "direction == input && name =~ scan_in*"]
  # SI pins of clk flops move data only while scan_en is 1, which this mode never sets.
  set_false_path -from [get_clocks clk] -to $clk_scan_data
  # The same for the ring_clk flops.
  set_false_path -from [get_clocks ring_clk] -to $ring_scan_data
  # The lanes' scan_in pins reach only SI pins (see above).
  set_false_path -from [get_clocks clk] -to $lane_scan_inputs
}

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
