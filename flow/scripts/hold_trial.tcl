# Hold repair trial on a globally routed database, for judging a hold repair before it goes into a
# stage: reads the database with its flow constraints, repairs hold with the global routes'
# parasitics at both corners, and reports what it inserted and what it did to setup. Nothing is
# written back.
#   HSE_TRIAL_ODB=.../5_1_grt.odb HSE_TRIAL_SDC=.../5_1_grt.sdc openroad -exit flow/scripts/hold_trial.tcl
# It needs the platform's and the flow's environment (run it as a RUN_SCRIPT of the flow's make).
source $::env(SCRIPTS_DIR)/load.tcl
foreach variable {HSE_TRIAL_ODB HSE_TRIAL_SDC} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    utl::error FLW 960 "$variable must name an existing file."
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HSE_TRIAL_ODB)
# Port delays count from the built trees' mean arrival, as after the tree stage.
set ::clock_tree_built 1
read_sdc $::env(HSE_TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -global_routing

proc trial_report {label} {
  puts "HSE TRIAL $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "HSE TRIAL $label hold violators: [sta::endpoint_violation_count min]"
  puts "HSE TRIAL $label setup violators: [sta::endpoint_violation_count max]"
}
set before [llength [$block getInsts]]
trial_report before
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
repair_timing -hold -hold_margin $margin -verbose
estimate_parasitics -global_routing
trial_report after
puts "HSE TRIAL cells inserted: [expr {[llength [$block getInsts]] - $before}]"
