# Partition global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/carrier/pre_grt.tcl

# Route with the overflow allowed, so that the result can be read. The
# stock stage's incremental reroutes ran over half an hour here while
# overflow was left, and then stopped on it in the power recovery step,
# which this stage leaves out.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Read the constraints again on the routed tree. The port delays count
# from the register nearest the mean arrival, and the one chosen after the
# tree had drifted 27 ps early by global route, which showed the input
# ports 7 ps worse for hold than sign-off would (carrier-grt-2).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
estimate_parasitics -global_routing

# Report the slack with global-route parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew, setup and hold on the routed wires, with the same margins
# and buffer limit as after the tree. Each step is legalized and its moved
# nets rerouted before the next, as in the stock stage.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CARRIER_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(CARRIER_GRT_SETUP_MARGIN) \
  -hold_margin $grt_hold_margin -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose

# Route again from the start. An incremental route after the repairs left
# 917 overflow around the crowded link pins, where the first route had
# none.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Buffer the nets that the new route made longer, and repair setup and
# hold again on it. Without the buffers a read multiplexer gate drove 53 fF
# at 571 ps of slew into detailed routing (carrier-grt-2), and without the
# repairs the new route left an output port 5.2 ps short of setup
# (carrier-grt-5). The slew margin covers the detailed route's longer
# wires, which left 68 data pins up to 16% over the limit at sign-off
# (carrier-route-5).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CARRIER_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(CARRIER_GRT_SETUP_MARGIN) \
  -hold_margin $grt_hold_margin -max_buffer_percent 30 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Report the slack after repair, from the register at the mean again
estimate_parasitics -global_routing
source $::env(CARRIER_SDC)
estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(PROJECT_ROOT)/flow/common/clock_slew.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
