# Partition clock balance on the routed tree

set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/top/partition_insertion.tcl

# Return the slow-corner late arrival of a rising clock edge at a pin in ps
proc grt_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# Return the mean slow-corner late arrival at the registers of a clock
proc grt_register_mean {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return the delay buffers in a chain in front of an input pin, nearest first
proc grt_delay_chain {iterm} {
  set chain {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clkdelay(_grt)?_[0-9]+$} [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Put COUNT delay buffers in front of the input pin ITERM, beside its cell
proc grt_add_delay {iterm count master prefix} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::grt_buffer_count]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
  }
}
set ::grt_buffer_count 0

# Take COUNT delay buffers of a chain off in front of the input pin ITERM
proc grt_remove_delay {iterm count} {
  for {set i 0} {$i < $count} {incr i} {
    set buffer [lindex [grt_delay_chain $iterm] 0]
    if {$buffer eq ""} break
    set output [$iterm getNet]
    if {[llength [$output getITerms]] != 2} break
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
  }
}

# Find each partition's clock driver and the root of the top's own tree,
# the first buffer after the root's delay chain
set internal [internal_insertion [lsearch -inline -glob $::env(SLOW_LIB_FILES) */dlfb_carrier_*.lib]]
set delay_master [[ord::get_db] findMaster [lindex $::env(TOP_CLOCK_DELAY) 0]]
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$inst getName] [$iterm getInst]
      }
    }
  }
}
set branch_input [[[$block findInst partition_clkroot] findITerm A] getNet]
set root ""
foreach iterm [$branch_input getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clkroot"} {
    set root [$iterm getInst]
  }
}
while {$root ne "" && [regexp {^clkroot(_grt)?_[0-9]+$} [$root getName]]} {
  set next ""
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set next [$iterm getInst]
    }
  }
  set root $next
}
if {$root eq ""} {
  error "grt_balance: no root of the registers' tree beside partition_clkroot"
}
puts "grt_balance: registers' tree root [$root getName]"

# Measure one delay buffer on the routed tree, the median over the delay
# buffers in front of the partitions' drivers
set steps {}
foreach inst [$block getInsts] {
  if {[regexp {^clkdelay_[0-9]+$} [$inst getName]]} {
    lappend steps [expr {[grt_arrival [$inst getName]/Y] - [grt_arrival [$inst getName]/A]}]
  }
}
if {![llength $steps]} {
  error "grt_balance: no delay buffer in front of a partition driver"
}
set delay_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
puts [format "grt_balance: one %s adds %.1f ps, partition internal insertion %.1f ps" \
  [$delay_master getName] $delay_step $internal]

# Report each partition's flops against the registers' mean
proc grt_report_partitions {label} {
  set mean [grt_register_mean clk]
  set offsets {}
  dict for {name driver} $::drivers {
    lappend offsets [format "%s %+.1f" $name [expr {[grt_arrival $name/clk] + $::internal - $mean}]]
  }
  puts [format "grt_balance: %s, registers' mean %.1f ps, partitions' flops (ps): %s" $label $mean [join $offsets {, }]]
}
grt_report_partitions "tree stage"

# Bring each partition's flops to the registers' mean with the delay chain
# in front of its driver, then the registers' root to the latest partition
# when one still comes later. Route the changed nets and measure again
# after each round. The tree stage balanced them on its estimate, and at
# global route the strip's registers came 105 ps later on average while
# the partitions' pins came 42 to 116 ps later (run top-grt-19), so the
# encoder links into the north row missed setup by up to 91.3 ps.
foreach round {1 2} {
  set mean [grt_register_mean clk]
  global_route -start_incremental
  set added 0
  set removed 0
  dict for {name driver} $drivers {
    set early [expr {$mean - [grt_arrival $name/clk] - $internal}]
    set count [expr {$round == 1 ? int($early / $delay_step) : int(round($early / $delay_step))}]
    if {$count > 0} {
      grt_add_delay [$driver findITerm A] $count $delay_master clkdelay_grt
      incr added $count
    } elseif {$count < 0} {
      set before [llength [grt_delay_chain [$driver findITerm A]]]
      grt_remove_delay [$driver findITerm A] [expr {-$count}]
      incr removed [expr {$before - [llength [grt_delay_chain [$driver findITerm A]]]}]
    }
  }
  set late [tcl::mathfunc::max {*}[lmap name [dict keys $drivers] {grt_arrival $name/clk}]]
  set count [expr {int(round(($late + $internal - $mean) / $delay_step))}]
  if {$count > 0} {
    grt_add_delay [$root findITerm A] $count $delay_master clkroot_grt
    incr added $count
  }
  detailed_placement
  global_route -end_incremental -allow_congestion

  # Estimate on placement first, because only that estimate clears the
  # nets that the edits above left marked, and the repairs after this step
  # stop on them (EST-0104) otherwise
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "grt_balance: round $round, $added delay buffers added, $removed removed"
  grt_report_partitions "round $round"
}
