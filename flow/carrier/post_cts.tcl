# Clock tree finishing

set block [ord::get_db_block]

# Hang each SRAM on the clock of the gate that clocks its input registers.
# The macro then captures address and data one gate and subtree delay
# before those registers launch, which covers most of its 50 ps hold
# requirement, and its read data get the same time more for setup.
foreach {name root} $::sram_clock_pins {
  set sram [$block findInst $name]
  set register [[[[$sram findITerm addr_in\[0\]] getNet] getFirstOutput] getInst]
  while {[$register findITerm CLK] eq "NULL"} {
    set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
  }
  set net [[$register findITerm CLK] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$driver eq "NULL"} {
    error "post_cts: no clock gate above [$register getName], the input register of $name"
  }
  set gate_clock [[$inst findITerm CLK] getNet]
  [$sram findITerm clk] connect $gate_clock
  puts "post_cts: $name/clk on [$gate_clock getName], the clock of [$inst getName]"
}

# Read the constraints again with the clock propagated
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
estimate_parasitics -placement

# Balance the gated branches against the free tree
source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl
detailed_placement

# Stitch the chains again by clock leaf. A scan link between two leaves
# sees their skew and usually needs hold buffers, so each leaf's flops go
# into a chain in one run.
set ::scan_by_leaf 1
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Read the constraints again, since the port delays follow the mean arrival
source $::env(CARRIER_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -min
report_worst_slack -max

# Count the hold misses by the kind of endpoint, before repair
set misses {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set kind [lindex [split $pin /] end]
    if {[string match *fakeram* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
      set kind SRAM
    }
    dict incr misses "$corner $kind"
  }
}
dict for {key count} $misses {
  puts "post_cts: hold misses $key $count"
}

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(CARRIER_CTS_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(CARRIER_CTS_SETUP_MARGIN) \
  -hold_margin $::env(CARRIER_HOLD_MARGIN) -max_buffer_percent 30 -verbose

# Mend the hold misses that repair leaves, mostly input ports whose paths
# it does not buffer, one buffer in front of each missing endpoint a round.
# An endpoint is left once its setup slack could no longer take a buffer.
set hold_buffer [lindex $::env(HOLD_BUF_CELL) 0]
set hold_margin $::env(CARRIER_HOLD_MARGIN)
for {set round 1} {$round <= 8} {incr round} {
  set missing {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend missing [get_full_name [get_property $path endpoint]]
    }
  }
  set endpoints {}
  foreach name [lsort -unique $missing] {
    if {[get_property [get_pins $name] slack_max] >= 40.0} {
      lappend endpoints $name
    }
  }
  if {![llength $endpoints]} break
  foreach name $endpoints {
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
      -buffer_name holdfix -net_name holdfix_net
  }
  estimate_parasitics -placement
  puts "post_cts: round $round, [llength $endpoints] hold buffers in front of missing endpoints"
}

# Legalize the tree and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack at each corner
report_clock_latency -clocks clk
report_clock_skew -setup
report_clock_skew -hold
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_tns
report_wns
