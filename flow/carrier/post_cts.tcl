# Clock tree finishing

set block [ord::get_db_block]

# Clock each SRAM at the time of the gate that clocks its input registers.
# The macro then captures address and data one gate and subtree delay
# before those registers launch, which covers most of its 50 ps hold
# requirement, and its read data get the same time more for setup. The
# SRAM gets a clock buffer of its own at its clock pin, fed from the net
# one level above the gate's, so that neither the gate's net nor the
# SRAM pin sees a long wire.
set clock_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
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
  set feed $gate_clock
  set upper [$gate_clock getFirstOutput]
  if {$upper ne "NULL" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
    set feed [[[$upper getInst] findITerm A] getNet]
  }
  set pin [[$sram findITerm clk] getBBox]
  set buffer [odb::dbInst_create $block $clock_master [$sram getName]_clock]
  set net [odb::dbNet_create $block [$sram getName]_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {[$pin xMin] - [$clock_master getWidth]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "post_cts: $name/clk by its own buffer from [$feed getName], beside the clock of [$inst getName]"
}

# Read the constraints again with the clock propagated
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
estimate_parasitics -placement

# Collect the port registers, those on a path from an input or to an
# output, for leaves of their own
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk scan_en test_mode}} {
    lappend inputs $port
  }
}
set ::port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set ::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set ::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
puts "post_cts: [dict size $::port_registers] port registers"

# Balance the gated branches against the free tree
source $::env(PROJECT_ROOT)/flow/common/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/clock_slew.tcl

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

# Swap the registers at the ends of port paths within the stage's margin
# to the fastest threshold. A register's clock-to-output or setup time is
# most of what a port budget misses by, and repair's own swaps left the
# port registers as they were (carrier-route-5). The swap keeps the cell's
# footprint.
set swapped {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::env(CARRIER_CTS_SETUP_MARGIN)] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {![get_property $start is_port] && ![get_property $end is_port]} continue
  foreach pin [list $start $end] {
    if {[get_property $pin is_port]} continue
    set register [get_cells -of_objects $pin]
    if {[regexp {^(SDF\w+)_(L|R)$} [get_property $register ref_name] -> base]} {
      replace_cell $register ${base}_SL
      dict set swapped [get_full_name $register] 1
    }
  }
}
estimate_parasitics -placement
puts "post_cts: [dict size $swapped] port registers swapped to the fastest threshold"

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(CARRIER_CTS_SETUP_MARGIN) -repair_tns 100 -verbose

# Clock a port leaf later where its registers still miss setup from an
# input pin. Such a register has the period less the budget outside, the
# uncertainty, its setup time, its path from the pin, and the variation of
# the tree that it does not share with the reference register, about 10%
# of the insertion delay. A short path with a synchronous reset (the
# frame_start register) still misses at the mean, so its leaf may be
# clocked up to the port offset that the partition's 150 ps side of each
# port allows.
set offset_limit $::env(CARRIER_PORT_CLOCK_OFFSET)
set later {}
set mean [register_mean]
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach {inst sinks} $leaves {
    if {![dict exists $::port_leaves [$inst getName]]} continue
    set worst 0.0
    foreach sink $sinks {
      set pin [get_pins -quiet [[$sink getInst] getName]/D]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= 0.0} continue
    set leaf_mean [mean_arrival $sinks]
    set delay [expr {min(-$worst, $mean + $offset_limit - $leaf_mean)}]
    if {$delay <= 1.0} continue
    set count [expr {int(round($delay / $step))}]
    if {$count > 0} {
      insert_delay [clock_input $inst] $count
      estimate_parasitics -placement
    }
    trim_leaf $inst $sinks [expr {$leaf_mean + $delay}] $sizes
    while {[mean_arrival $sinks] - $mean > $offset_limit && [remove_delay [clock_input $inst]]} {
      estimate_parasitics -placement
      trim_leaf $inst $sinks [expr {$leaf_mean + $delay}] $sizes
    }
    puts [format "post_cts: pass %d, port leaf %s from %+.1f to %+.1f ps of the mean, for %.1f ps of setup" \
      $pass [$inst getName] [expr {$leaf_mean - $mean}] [expr {[mean_arrival $sinks] - $mean}] $worst]
    dict set later [$inst getName] 1
  }
  estimate_parasitics -placement
}
puts "post_cts: [dict size $later] port leaves clocked later for setup"
estimate_parasitics -placement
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

# Report the tree, its slew, the port registers' offsets from the mean
# arrival and the slack at each corner
report_clock_latency -clocks clk
source $::env(PROJECT_ROOT)/flow/common/clock_slew.tcl
foreach {corner side} {slow max fast min} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin arrival_${side}_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set offsets [lsort -real [lmap name [dict keys $::port_registers] {
    expr {[dict get $arrivals $name] - $mean}
  }]]
  puts [format "post_cts: %s corner, %s arrival, register mean %.1f ps, port registers %+.1f to %+.1f ps from it" \
    $corner [expr {$side eq "max" ? "late" : "early"}] $mean [lindex $offsets 0] [lindex $offsets end]]
}
report_clock_skew -setup
report_clock_skew -hold
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_tns
report_wns
