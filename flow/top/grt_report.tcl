# Global routes' timing and electrical figures, without repair (POST_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
puts "HSE GRT global routes"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators -format end
