# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# A timing view would carry the clock ports' driving cell into every arc, so the flow's view step
# drops the clock ports' line from the stage's written constraints.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK INPUTS FROM TOP REGISTERS
# Broadcast register at the strip centre, clock to Q 60 ps, plus 480 um of repeated wire to the
# farthest lane at about 60 ps per 100 um, plus 30 ps of clock spread between the levels: 400 ps.
# The same bound holds for every clk input, since each comes from one top register at most that far.
set clk_arrival [at_mean_arrival clk]
set clk_inputs [get_ports {in_data* in_sel* in_sop* in_eop* in_bytes* in_user* in_rc_data* in_rc_sel in_rc_sop in_rc_eop in_rc_bytes* in_rc_user* out_ready rc_grant rst dp_rst bist_mode bist_start}]
set_input_delay {*}$clk_arrival -max 400 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs

# CLK OUTPUTS TO TOP REGISTERS
# Egress and recirculation pass at most two chain selects and two lane pitches before a register,
# and in_room crosses at most 480 um to the dispatcher: 400 ps leaves the lane 515 ps from its own register.
set clk_outputs [get_ports {out_data* out_valid* out_eop* out_bytes* out_user* out_skip rc_data* rc_valid rc_sop rc_eop rc_bytes* rc_user* rc_req in_room in_rc_room bist_done bist_fail* bist_fail_addr*}]
set_output_delay {*}$clk_arrival -max 400 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# RING
# Each ring node registers the ring once and the neighbour sits one lane pitch away, so the lane
# keeps the top's ring budget of half the functional ring_clk period.
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_arrival -max 2000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs

# The ring reset comes from a top register beside the lane and also enters a clk synchronizer, whose
# bound is one clk period, so it gets the budget of the clk inputs.
set_input_delay {*}$ring_arrival -max 400 [get_ports ring_rst]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_rst]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_arrival -max 2000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
