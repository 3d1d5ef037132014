# Clock tree finishing

set block [ord::get_db_block]

# Hang each SRAM on the nearest leaf of the register tree. The tree builder
# names that tree after the clock net with _regs, and gives the clock gates a
# tree of their own.
foreach {name root} $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  foreach net [$block getNets] {
    if {![regexp "^clknet_leaf_\\d+_${root}_regs\$" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    error "post_cts: no leaf of the $root tree for $name"
  }
  $pin connect $nearest
  puts "post_cts: $name/clk on [$nearest getName], [ord::dbu_to_microns $best] um away"
}

# Read the constraints again with the clock propagated
set ::clock_tree_built 1
source $::env(CARRIER_SDC)
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(CARRIER_SETUP_MARGIN) -repair_tns 100 -verbose

# Allow hold buffers up to 30% of the instances, over the stock 20%. The
# spread between the gated branches of the tree puts most scan links and the
# port flops in hold repair.
repair_timing -hold -setup_margin $::env(CARRIER_SETUP_MARGIN) \
  -hold_margin $::env(CARRIER_HOLD_MARGIN) -max_buffer_percent 30 -verbose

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
