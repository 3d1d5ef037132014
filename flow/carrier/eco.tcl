# Partition timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time the routed layout from its extraction. The kit has one set of
# extraction rules, so both corners read the same parasitics.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints again on the extracted tree. The saved SDC keeps the
# port delays' reference register of global route, whose arrival moved
# 13 ps after routing (run carrier-route-5). The loads that the SDC sets
# are timed only once the extraction is read again.
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's place and footprint, and every port net's routed
# length. A swap to another threshold voltage keeps the cell's layout,
# since the kit's three flavors differ only in their implant layer, so a
# cell is recorded by its master's name without the flavor and keeps its
# wires through such a swap.
proc footprint {inst} {
  list {*}[$inst getLocation] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
}
proc routed_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set port_lengths {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set port_lengths [$net getName] [routed_length $net]
  }
}

# Open the routed layout for repair. New and changed nets get placement
# estimates, and every other net keeps its extracted parasitics. No
# placed cell is moved, so that no wire that meets timing is rerouted.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement

# Buffer the nets over the slew limit
# The SDC sets no max transition, so the limit is Liberty's 320 ps, which
# the sign-off checks too. The 10% margin covers the gap between the
# estimate of a new net and its extraction. The scan control trees are
# don't-touch and keep the buffers that placement planned for them.
repair_design -slew_margin 10 -verbose

# Swap the registers at the ends of port paths within the margin to the
# fastest threshold. In run carrier-route-5 repair's swaps left the
# port registers as they were, though a register's clock-to-output or setup
# time was most of what the port budget missed by. The swap keeps every wire.
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(CARRIER_SETUP_MARGIN)] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {![get_property $start is_port] && ![get_property $end is_port]} continue
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    set master [get_property $register ref_name]
    if {[regexp {^(SDF\w+)_(L|R)$} $master -> base]} {
      replace_cell $register ${base}_SL
      incr swapped
    }
  }
}
puts "eco: $swapped port registers swapped to the fastest threshold"
report_worst_slack -max

# Repair setup with threshold swaps first, which keep every wire, and only
# then with the moves that resize or add cells
# Buffer removal is left out: on the routed partition (run carrier-route-4)
# its slew estimate crashed the repair (signal 11 in stitchTrees).
repair_timing -setup -setup_margin $::env(CARRIER_SETUP_MARGIN) -repair_tns 100 \
  -sequence vt_swap -verbose
repair_timing -setup -setup_margin $::env(CARRIER_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# Repair hold
# Before the ECO the flow's hold reading equalled the sign-off's within
# 0.01 ps (run carrier-route-4), so the margin covers only the extraction
# of the new nets.
repair_timing -hold -setup_margin $::env(CARRIER_SETUP_MARGIN) \
  -hold_margin $::env(CARRIER_ECO_HOLD_MARGIN) -verbose

# Report the repaired layout before routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -scenes slow -violators -format end

# Legalize with every unchanged cell held, so that only new and resized
# cells move
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before [$inst getName]] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of the nets that touch a new or changed cell, and only
# those
set touched {}
set changed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [footprint $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: $changed cells new or changed, [dict size $touched] nets to route again"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Save the repaired layout for the reroute, with the port nets' lengths
set lengths [open $::env(RESULTS_DIR)/6_eco_port_lengths.txt w]
dict for {name length} $port_lengths {
  puts $lengths "$name $length"
}
close $lengths
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
