# Partition timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step eq "swap"} {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 6_eco_swapped.odb 6_eco_swapped.sdc
}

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

# Note every cell's place and footprint, and the size of every port net's
# wire. A swap to another threshold voltage keeps the cell's layout,
# since the kit's three flavors differ only in their implant layer, so a
# cell is recorded by its master's name without the flavor and keeps its
# wires through such a swap.
proc footprint {inst} {
  list {*}[$inst getLocation] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
}
proc wire_entries {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire length]}
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set port_wires {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set port_wires [$net getName] [wire_entries $net]
  }
}

# Open the routed layout for repair. No placed cell is moved, so that no
# wire that meets timing is rerouted.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/carrier/vt_swap.tcl
set wired [wired_nets]

if {$step eq "swap"} {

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

  # Repair setup with threshold swaps first, which keep every wire. The
  # kit's repair would make them through the global router's incremental
  # mode and clear the wire of every net that it tried: its reroute in run
  # carrier-eco-10 moved the path from enc_in_tvalid by 19 ps, to a 7.1 ps
  # miss at SS, and left a V3 cut-spacing marker.
  swap_to_fastest $::env(CARRIER_SETUP_MARGIN) 10
  report_worst_slack -max

  # Save the swaps and go on in a new session. The global router marks the
  # nets of every swapped cell, and the kit's repair below clears the wires
  # of all marked nets: in the same session 995 nets lost their wires to a
  # repair of three endpoints (run carrier-eco-8, stopped).
  foreach name $wired {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: the net $name lost its wire in the swaps"
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/6_eco_swapped.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_eco_swapped.sdc
  exit
}

# Resize and buffer only where swaps leave a miss, with placement
# estimates for the new and changed nets. The kit's repair clears the wires
# of every net that it tries, so it runs only when it must; the trim after
# the reroute takes what the reroute costs. Buffer removal is left out: on
# the routed partition (run carrier-route-4) its slew estimate crashed the
# repair (signal 11 in stitchTrees).
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $::env(CARRIER_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
}

# Buffer the nets over the slew limit, if any
# The SDC sets no max transition, so the limit is Liberty's 320 ps, which
# the sign-off checks too. The 10% margin covers the gap between the
# estimate of a new net and its extraction. The scan control trees are
# don't-touch and keep the buffers that placement planned for them.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $cap_violations capacitance violations"
if {$slew_violations + $cap_violations > 0} {
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -verbose
}

# Repair hold
# Before the ECO the flow's hold reading equalled the sign-off's within
# 0.01 ps (run carrier-route-4). The margin covers the extraction of new
# nets, so a repair that added no cell fixes violations only.
proc added_cells {before} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  return $added
}
set added [added_cells $before]
set hold_margin [expr {$added > 0 ? $::env(CARRIER_ECO_HOLD_MARGIN) : 0}]
puts "eco: $added cells added, hold margin $hold_margin ps"
repair_timing -hold -setup_margin $::env(CARRIER_SETUP_MARGIN) \
  -hold_margin $hold_margin -verbose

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
set cleared 0
foreach name $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    incr cleared
  }
}
puts "eco: $cleared more nets lost their wires in the repairs"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Give new nets their guides
# With no new cell the incremental global route is left out, so that the
# nets of the swapped cells keep the guides that their wires follow, and
# the nets cleared above route in the guides of the partition's global
# route.
set added [added_cells $before]
if {$added > 0} {
  global_route -end_incremental
}

# Save the repaired layout for the reroute, with the port nets' wires
# The kit's Tcl interface returns a wire's length as a pointer, so a wire
# is noted by its count of path entries.
set wires [open $::env(RESULTS_DIR)/6_eco_port_wires.txt w]
dict for {name entries} $port_wires {
  puts $wires [list $name $entries]
}
close $wires
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
