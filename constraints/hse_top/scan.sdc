# SCAN PORTS
# The tester's budget is 40% of the clk period on both sides. Functional modes keep the same share
# of their own period, which costs nothing at chain ends and leaves no scan port untimed.
set clk_arrival [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_output_delay {*}$clk_arrival -max $scan_budget $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs
