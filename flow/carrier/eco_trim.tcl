# Partition ECO trim: threshold swaps on the rewired layout's extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# The reroute of the ECO moves nets that it did not clear, and with them
# their delay: in run carrier-eco-6 an output path lost 9.5 ps to the
# reroute and ended 4.9 ps short. A swap to another threshold keeps the
# cell's layout and pins, since the kit's three flavors differ only in
# their implant layer, so this step changes no wire and needs no reroute.
# It times the rewired layout from its own extraction, made in a session
# of its own: the extraction rewrites every net's wire in its own order,
# and a database written after it lost 212 nets' wires and left thousands
# of spacing and minimum-area markers (run carrier-eco-7).
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_eco_trim.spef
if {$::env(ECO_TRIM_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints again on the extraction, so that the port delays
# count from the register that sign-off takes, then the extraction again,
# since the loads that the SDC sets are timed only after that
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and every wired net, to check the swaps
source $::env(PROJECT_ROOT)/flow/carrier/vt_swap.tcl
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired [wired_nets]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Swap thresholds on the paths within a small margin. The margin is kept
# small, because every path that it reaches loses some hold slack at the
# cells that it speeds up, and no hold buffer can be added without a route.
# The global router's callbacks must be open for a swap (a swap without
# them stopped the kit with signal 11); its incremental route is never
# ended, since no wire changes.
set trim_margin 2.0
global_route -start_incremental
set swapped [swap_to_fastest $trim_margin 10]

# Only threshold flavors may change, and every wire must stay
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {[regsub {_(R|L|SL)$} $old ""] ne [regsub {_(R|L|SL)$} $new ""]} {
    error "eco_trim: [$inst getName] changed from $old to $new, not a threshold swap"
  }
}
foreach name $wired {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco_trim: the net $name lost its wire"
  }
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_trim: %d cells swapped, worst hold %.2f ps before and %.2f ps after" \
  [llength [lsort -unique $swapped]] $hold_before $hold_after]
report_worst_slack -max
report_worst_slack -min
report_tns

# A swap that breaks hold cannot be repaired here, so it stops the stage
if {$hold_after < 0 && $hold_after < $hold_before} {
  error [format "eco_trim: the swaps broke hold (%.2f ps)" $hold_after]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
