# Top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/top/pre_grt.tcl

# Route with the overflow allowed, so that the result can be read and
# routed in detail. The stock stage's incremental repairs took hours on
# this top while overflow was left, so timing repair after global route is
# left to the ECO on the routed top.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# Report the slack with global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/top/post_grt.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
