# Repair after global routing (POST_GLOBAL_ROUTE_TCL, global route stage only).
# The stock repair after global routing also repairs hold, which the top leaves alone
# (HSE_HOLD_REPAIR, config.mk), so SKIP_INCREMENTAL_REPAIR turns it off and this script repairs slew,
# capacitance and setup with the global routes' parasitics. Without it the placement's buffering
# stood: on run r28 the recirculation bus's crossing to its FIFO had a 2.96 ns slew after routing,
# and sign-off read 15,149 pins over the slew limit.
proc hse_grt_report {label} {
  puts "HSE GRT $label"
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}

estimate_parasitics -global_routing
hse_grt_report "before repair"

# repair_design runs incremental routes of its own, which stop on any overflow unless the router's
# allow-congestion setting is on; it is a setting of the router, which global_route sets from its own
# flag, so it is turned on here. On run r29 repair_design stopped that way (GRT-0232) after 74,000
# iterations, on 4 gcells over by one of a repaired u_recirc net at lane 2's west edge.
grt::set_allow_congestion 1
# Long nets keep the repeater spacing that placement gave them (place_repair.tcl).
repair_design -max_wire_length $::env(HSE_MAX_WIRE_LENGTH) -verbose
# The incremental routes below may leave overflow, which their congestion reports list for the
# detailed router. Without -allow_congestion the first trial of run r29 stopped here (GRT-0232) on
# one repaired net of u_recirc that met lane 2's west edge at the fence band, 4 gcells over by one.
# Buffers that land in the lane row's channels go to the bands, as after the tree's repair.
source $::env(HSE_FLOW_DIR)/top/evict.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
hse_grt_report "after repair_design"

set setup_limits [expr {[info exists ::env(HSE_SETUP_REPAIR_ARGS)] ? $::env(HSE_SETUP_REPAIR_ARGS) : {}}]
repair_timing_helper -setup {*}$setup_limits
source $::env(HSE_FLOW_DIR)/top/evict.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
hse_grt_report "after setup repair"
