# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The stream, ring, TAP and scan pins face a BUFx2, every other pin a BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {ing_* egr_* ring_in_* tms tdi scan_in* scan_en}]
set_load 4 [all_outputs]
# The lane's views give their pins no slew limit, so the library's 320 ps is applied to the whole
# design. Without it the nets into the lanes are left unbuffered across the strip.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# INGRESS AND EGRESS
set clk_arrival [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" {ing_* egr_*}]
set stream_outputs [get_ports -filter "direction == output" {ing_* egr_*}]
set_input_delay {*}$clk_arrival -max 420 $stream_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_inputs
set_output_delay {*}$clk_arrival -max 380 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs

# RING
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# RESETS
# The reset pins are asynchronous and enter synchronizers, except in scan mode, where they reach the
# reset pipelines directly. Timing each as a tester input at 40% of its own clock bounds the
# synchronizer path and keeps hold on the bypass.
set reset_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_arrival -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0 [get_ports rst_n]
set ring_reset_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring_arrival -max $ring_reset_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst_n]

# TAP
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_arrival -min 0 [get_ports {tms tdi}]
# trst_n is asynchronous and is released with tck stopped. A 2 ns budget leaves the falling-edge
# TAP flops (TDO, the instruction register, MODE and BIST_START) most of half a period for recovery.
set_input_delay {*}$tck_arrival -max 2000 [get_ports trst_n]
set_input_delay {*}$tck_arrival -min 0 [get_ports trst_n]
# TDO changes on the falling edge, and the next device takes it on the rising edge half a period
# later. Counting from the falling edge keeps that half period for the board.
set_output_delay {*}$tck_arrival -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_arrival -clock_fall -min 0 [get_ports tdo]
