source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN
set design $::env(HSE_SDC_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
}
if {[env_var_exists_and_non_empty HSE_SDC_SPEF]} {
  read_spef $::env(HSE_SDC_SPEF)
}

# CONSTRAINTS
set flat_sdc $::env(HSE_SDC_OUT)
if {[env_var_equals HSE_SDC_READ_BACK 1]} {
  read_sdc $flat_sdc
} else {
  # The mode's constraints as sign-off reads them: port delays count from the mean clock arrival
  # of the registers, with clocks propagated.
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $::env(HSE_SDC_MODE)
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty HSE_SDC_SPEF]} {
    read_spef $::env(HSE_SDC_SPEF)
  }

  # FLAT COPY
  # write_sdc keeps the reference pins that at_mean_arrival chose, which name registers inside this
  # level. Each port delay becomes a number from the ideal clock edge instead: the reference pin's
  # clock arrival at this corner, late for -max and early for -min, is added to an input delay and
  # taken from an output delay.
  set with_pins [file rootname $flat_sdc]_pins.sdc
  write_sdc -no_timestamp $with_pins
  set written [open $with_pins]
  set flat [open $flat_sdc w]
  foreach line [split [string trimright [read $written]] "\n"] {
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} $line -> direction delay options pin ports]} {
      puts $flat $line
      continue
    }
    regexp {\[get_clocks \{([^\}]*)\}\]} $options -> clock
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set pin [subst $pin]
    set sides [regexp -all -inline -- {-min|-max} $options]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      set arrival [get_property $pin arrival_[string range $side 1 end]_$edge]
      set latency [expr {$arrival - $edge_time}]
      set number [format %.4f [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]]
      regsub -- {-min |-max } $options {} options
      puts $flat "set_${direction}_delay $number $options $side $ports"
    }
  }
  close $written
  close $flat
  file delete $with_pins
}

# PORT TIMING
# Slack at every port with sign-off's analysis settings, for comparing the two readings.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set table [open $::env(HSE_SDC_PORTS) w]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set slacks {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property [dict get $ports $name] $property]
    lappend slacks [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]
  }
  puts $table "$name $slacks"
}
close $table
