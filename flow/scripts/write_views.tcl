source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HSE_VIEW_ODB)
read_sdc $::env(HSE_VIEW_SDC)

# PARASITICS
if {[env_var_exists_and_non_empty HSE_VIEW_SPEF]} {
  read_spef $::env(HSE_VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# VIEWS
# write_timing_model counts the clocks' source latency into every arc, so it is set to 0.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
