# Crossing hold at global route, fast corner alone

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Read the fast views alone. With both corners in one session the divided
# axil_clk and the forwarded axil_aclk take the other corner's latency up
# to their divider, so the stage before leaves their hold checks against
# clk out of its repair (repair.sdc). Read one corner a session, as
# sign-off reads them, those paths missed hold by up to 41.9 ps at FF in
# run top-grt-20, on 257 endpoints.
set partition_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_slow.lib]
if {$partition_view eq ""} {
  error "grt_crossing_hold: no partition view among the libraries"
}
set partition_view [string map {_slow.lib _fast.lib} $partition_view]
foreach library [concat $::env(BC_NLDM_LIB_FILES) \
    [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_*] $partition_view] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/top/report_slack.tcl

# Set the layer RC
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the functional mode's constraints on the routes' estimate. Shift
# and capture are not read here: there test_mode holds the clock gates'
# SE pins at 1, where OpenSTA passes no rising edge (sign-off's guide on
# ASAP7 says so, and that sign-off times those registers), so u_pkt_in's
# gated registers drop out of the mean, the port delays count from
# another register, and the encoder links into the partitions read 8.6 ps
# less hold slack at FF than in func. Repaired in shift on that reading,
# 72 buffers cost u_carrier1/enc_in_tvalid 13.6 ps of setup at SS in func
# (trial on run top-grt-20).
set mode func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(TOP_SDC)

# The stage's hold margin applies to the crossings alone, as inter-clock
# uncertainty over the SDC's 8 ps: the other paths had their margin in the
# session before, and a margin on them here cost an encoder link into a
# partition 18 ps of setup at SS (u_carrier1/enc_in_tvalid, -13.5 ps,
# trial on run top-grt-20), since this session cannot see SS.
foreach {from to} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -hold [expr {8 + $::env(TOP_HOLD_MARGIN)}] \
    -from [get_clocks $from] -to [get_clocks $to]
}
estimate_parasitics -global_routing
report_corner_slack "grt_crossing_hold: $mode, fast alone"

# Repair hold. Setup is checked here at FF only. The paths that the repair
# reaches had over 200 ps of setup slack at SS in run top-grt-20, and
# make top-mode-timing reads SS again one corner a session.
set cells_before [llength [[ord::get_db_block] getInsts]]
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin 0 -verbose
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
puts "grt_crossing_hold: $mode, [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
report_corner_slack "grt_crossing_hold: $mode, after repair"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
