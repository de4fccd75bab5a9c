# Run by scripts/flat_timing.py in sta, one corner a session.
set corner $::env(FLAT_CORNER)

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hse_top

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_LANES) {
  read_spef -path $instance $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# Port delays count from the mean arrival of the built trees (at_mean_arrival), which the
# constraints find only with the clocks propagated. Without this flag they were set against the
# ideal edge, and every port path missed by its clock's latency (hold -1,058.6 ps on run r28).
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPORTS
puts "FLAT corner $corner"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "FLAT setup_slack [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "FLAT setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "FLAT hold_slack [sta::format_time [sta::worst_slack_cmd min] 3]"
puts "FLAT hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
