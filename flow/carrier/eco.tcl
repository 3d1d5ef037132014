# Partition timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Time the routed layout from its extraction. The kit has one set of
# extraction rules, so both corners read the same parasitics.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note where every cell stands, so that the nets of moved, resized and new
# cells can be rerouted
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup, then hold, with the stage margins
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Buffer removal is left out: on the routed partition (run carrier-route-4)
# its slew estimate crashed the repair (signal 11 in stitchTrees).
repair_timing -setup -setup_margin $::env(CARRIER_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -verbose
repair_timing -hold -setup_margin $::env(CARRIER_SETUP_MARGIN) \
  -hold_margin $::env(CARRIER_HOLD_MARGIN) -verbose
# Legalize with every unchanged cell held, so that only new and resized
# cells move and few nets need new wires
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $before [$inst getName]] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net that touches a changed cell
set touched {}
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets. The router can stop on a pin of an untouched
# cell that has no access point left beside a new cell (DRT-1231). The
# nets of that cell and of its neighbours then lose their wires, and the
# route starts again, up to four times.
proc clear_around {block inst} {
  set box [$inst getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared {}
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set cleared [$net getName] 1
    }
  }
  return [dict size $cleared]
}

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name from: $message"
  }
  puts "eco: route stopped at [$inst getName] without pin access, [clear_around $block $inst] nets near it cleared"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
