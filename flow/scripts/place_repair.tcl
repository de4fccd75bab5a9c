# Repair after global placement (POST_RESIZE_TCL), before legalization.
# The stage's own repair_design leaves long nets with one buffer every 300 um or more, since a wire's
# slew in the placement estimate stays low however long it is. The wire's delay grows with the square
# of its length instead, so such a segment took 350 ps on r28's top. Nets are buffered again at the
# spacing of HSE_MAX_WIRE_LENGTH (um), and setup is repaired on the result.
repair_design -max_wire_length $::env(HSE_MAX_WIRE_LENGTH) -verbose

# The stage erases the flow's own repair settings, so they are given here.
set setup_limits [expr {[info exists ::env(HSE_SETUP_REPAIR_ARGS)] ? $::env(HSE_SETUP_REPAIR_ARGS) : {}}]
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp {*}$setup_limits -verbose
report_worst_slack -max
report_tns
