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

# Read the constraints again on the routed tree, as sign-off reads them on
# its own parasitics. The port delays count from the register at the mean
# clock arrival, and the one that the tree stage picked was clocked 73 ps
# later at global route than at the tree stage in run top-grt-15.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/top/report_slack.tcl
report_corner_slack "post_grt: on the tree stage's constraints"
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/top/repair.sdc
estimate_parasitics -global_routing

# Report the slack with global-route parasitics
source $::env(PROJECT_ROOT)/flow/top/post_grt.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
