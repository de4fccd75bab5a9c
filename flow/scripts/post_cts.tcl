# Port delays count from the mean arrival of the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
estimate_parasitics -placement

# Setup repair may be bounded by HSE_SETUP_REPAIR_ARGS, since on a wire-bound top its moves stop
# paying long before it stops. HSE_HOLD_REPAIR = 0 leaves hold alone.
set setup_limits [expr {[info exists ::env(HSE_SETUP_REPAIR_ARGS)] ? $::env(HSE_SETUP_REPAIR_ARGS) : {}}]
repair_timing_helper -setup {*}$setup_limits
if {![info exists ::env(HSE_HOLD_REPAIR)] || $::env(HSE_HOLD_REPAIR)} {
  repair_timing_helper -hold
}

# A level may move cells that the repair placed where they do not belong before they are legalized.
if {[info exists ::env(HSE_POST_REPAIR_TCL)]} {
  source $::env(HSE_POST_REPAIR_TCL)
}
detailed_placement
