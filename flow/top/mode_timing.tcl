# Timing of one mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read one corner's views only, since with both corners loaded the divided
# clock's latency mixes them
set corner $::env(TIMING_CORNER)
set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
  error "mode_timing: unknown corner $corner"
}
set partition_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_slow.lib]
set partition_view [string map [list _slow.lib _$corner.lib] $partition_view]
foreach library [concat $::env([dict get $lists $corner]) \
    [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_*] $partition_view] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# Estimate the wires, from global route where it has run
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
proc estimate_wires {} {
  if {[scan $::env(REPORT_STAGE) %d] >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Read the mode's constraints with the tree propagated, after the wires are
# estimated, as sign-off reads them after its extraction: the port delays
# count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. Read before the estimate, they counted from a
# register 72 ps later at SS than in the flow's session (run top-grt-20).
# The wires are estimated again, since the loads that the SDC sets are
# timed only after that.
estimate_wires
set ::SIGNOFF_MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_wires

# Report the worst slack and its endpoints
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "mode_timing: %s %s %s WNS %.1f TNS %.1f ps" $::env(TIMING_MODE) $corner $check \
    [expr {min($worst, 0.0)}] $total]
  report_checks -path_delay $side -group_path_count 5 -format end
}
