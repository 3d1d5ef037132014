# Top global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/top/pre_grt.tcl

# Route with the overflow allowed, so that the result can be read and
# routed in detail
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
report_corner_slack "post_grt: read again"

# Balance the partitions against the registers on the routed tree, and read
# the constraints again for the new mean
source $::env(PROJECT_ROOT)/flow/top/grt_balance.tcl
source $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/top/repair.sdc
estimate_parasitics -global_routing
report_corner_slack "post_grt: partitions balanced"

# Repair slew and capacitance on the routed wires, then setup and hold with
# the tree stage's margins, and route the changed nets after each step. The
# tree stage repaired on placement's estimate: a receive stage register
# then drove 51.6 fF of routed scan wire from its output at 670 ps of slew
# (rx_out_data[428], -141.2 ps), and the strip's scan inputs missed hold by
# up to 57.3 ps at FF, both in run top-grt-19. With no overflow left the
# incremental routes touch only the changed nets.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corner_slack "post_grt: after design repair"

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  -allow_congestion
check_placement -verbose

# Read the constraints again, since the repairs move the registers' mean,
# and report the slack with global-route parasitics
estimate_parasitics -global_routing
source $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/top/repair.sdc
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/top/post_grt.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
