# Port delays count from the mean arrival of the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(HSE_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
