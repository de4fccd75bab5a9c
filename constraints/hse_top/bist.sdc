# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
source [file join [file dirname [info script]] mode.sdc]
set_tap_mode 10
# Scan stays off outside the scan modes.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] scan.sdc]
# Outside the scan modes the scan inputs face the default driver, a BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_in* scan_en}]

# SCAN DATA
# scan_en is held at 0 in this mode, so every scan flop's mux takes D, and a value on its SI pin
# reaches no register. A lane's scan_in pin reaches only the SI pins of its own chains. These paths
# move data only in shift, at 10 ns, where shift.sdc times them, so here they get that period too.
# A multicycle leaves the crossings between clk and ring_clk their bound below, which a false path
# would remove. scripts/check_chains.py proves the structure on each routed database: every scan
# flop's SE and every lane's scan_en is on the scan_en tree, and the scan_in ports, at the lane as at
# the top, reach nothing but scan inputs. The synthesized netlist has no scan flops yet, and these
# exceptions are then left out.
set scan_data_ends [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_data_ends]} {
  set lane_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == hse_lane" *] -filter "direction == input && name =~ scan_in*"]
  # Scan data into SI pins moves only in shift, whose clk period is 10 ns.
  set_multicycle_path -setup 10 -to $scan_data_ends
  # Hold of the scan data into SI pins stays on the launching edge.
  set_multicycle_path -hold 9 -to $scan_data_ends
  # The lanes' scan_in pins reach only SI pins (see above).
  set_multicycle_path -setup 10 -to $lane_scan_inputs
  # Hold of the scan data into the lanes stays on the launching edge.
  set_multicycle_path -hold 9 -to $lane_scan_inputs
}

# CROSSINGS
# clk and ring_clk are unrelated here. Every crossing ends in a two-stage synchronizer or in
# data held under a synchronized request, so a bound of one capturing period replaces the check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound toward the ring domain.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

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
