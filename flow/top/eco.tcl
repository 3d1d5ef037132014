# Top timing ECO by threshold swaps, on the rewired layout of the ECO's
# repair (flow/top/eco_repair.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_SOURCE).odb $::env(TOP_ECO_SOURCE).sdc
source $::env(PROJECT_ROOT)/flow/top/report_slack.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed top from its extraction. The kit has one set of
# extraction rules, so both corners read the same parasitics.
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(TOP_ECO_SOURCE).spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints again on the extracted tree, so that the port delays
# count from the register at the tree's mean, then the extraction again,
# since the loads that the SDC sets are timed only after that. With both
# corners in one session the divided clock takes the other corner's
# latency, so the hold checks between clk and axil_clk stay cut
# (repair.sdc) and are left to sign-off.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(PROJECT_ROOT)/flow/top/repair.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_corner_slack "eco: before"

# Slack, clock and threshold helpers
proc corner_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}
proc corner_tns {corner side} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
}
proc clock_cell {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
proc hold_miss {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 0} {
      return 1
    }
  }
  return 0
}
proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Note every cell's master and every wired net, to check the swaps
source $::env(PROJECT_ROOT)/flow/carrier/vt_swap.tcl
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set wired [wired_nets]
set setup_start [corner_slack slow max]
set hold_start [corner_slack fast min]
set setup_tns_start [corner_tns slow max]
set hold_tns_start [corner_tns fast min]
set slvt_start [slvt_count]

# Open the global router's callbacks, which a swap needs (a swap without
# them stopped the kit with signal 11). The incremental route is never
# ended, since no wire changes.
global_route -start_incremental

# Swap to SLVT on the paths within the flow's setup margin of a miss
set setup_swapped [lsort -unique [swap_to_fastest $::env(TOP_SETUP_MARGIN) 10]]

# Put back any clock tree cell (one that drives the clock network) that
# the swaps reached. A path that carries a clock as data runs through the
# tree, and a faster tree cell moves the registers' mean that the port
# delays count from. Put back as well every swapped cell with a hold miss
# through it, since its swap made that path faster and no hold buffer can
# be added here: on run top-route-5 the swaps took the worst hold at FF
# from -12.7 to -18.4 ps on the links from u_pkt_in. Every slack is read
# before the first swap back: slacks read between swaps gave a worst setup
# of -4,317 ps at SS in one trial, which no later reading repeated.
set clock_restored {}
set hold_restored {}
foreach name $setup_swapped {
  set cell [get_cells $name]
  if {[clock_cell $cell]} {
    lappend clock_restored $name
  } elseif {[hold_miss $cell]} {
    lappend hold_restored $name
  }
}
foreach name [concat $clock_restored $hold_restored] {
  [$block findInst $name] swapMaster [$db findMaster [dict get $masters $name]]
}
set clock_restored [llength $clock_restored]
set hold_restored [llength $hold_restored]
puts "eco: [llength $setup_swapped] cells swapped for setup, $clock_restored clock tree cells\
  and $hold_restored cells with a hold miss put back"
report_corner_slack "eco: after the setup swaps"

# Repair hold at the fast corner by swapping one data path cell of each
# failing path one flavor slower, the one with the most setup slack. A
# swap is undone when the setup slack through its cell falls below the
# setup reading before this step, or below zero, so that the worst setup
# at the slow corner neither gets worse nor turns negative. Cells with
# less than the setup margin to spare are not tried.
set setup_before_hold [corner_slack slow max]
set setup_limit [expr {max(0.0, $setup_before_hold)}]
set margin $::env(TOP_SETUP_MARGIN)
set hold_swaps {}
set blocked {}
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} break

  # Note the cells that each failing path may slow, before any slack is
  # read. Reading a pin's slack times the design again and frees the paths
  # found so far, and reading a freed path stopped the tool (signal 6 in
  # PathExpanded, trial on run top-route-5).
  set path_cells {}
  foreach path $paths {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $pin is_port]} {
        lappend ends [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      }
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [[sta::sta_to_db_inst $cell] getName]
      if {$name in $ends || [dict exists $blocked $name]} continue
      if {[regexp {^(.+)_(SL|L)$} [get_property $cell ref_name] -> base flavor]} {
        lappend cells [list $name $cell $pin [expr {$flavor eq "SL" ? "${base}_L" : "${base}_R"}]]
      }
    }
    lappend path_cells $cells
  }
  set failing [llength $paths]

  # Pick the cell with the most setup slack on each path
  set picks {}
  set unfixable 0
  foreach cells $path_cells {
    set best ""
    set best_slack 0
    foreach entry $cells {
      lassign $entry name cell pin slower
      if {[dict exists $picks $name] || [clock_cell $cell]} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack < $setup_limit + $margin} continue
      if {$best eq "" || $slack > $best_slack} {
        set best $name
        set best_pick [list $cell $slower]
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      incr unfixable
    } else {
      dict set picks $best $best_pick
    }
  }
  if {[dict size $picks] == 0} break

  # Swap, then undo where setup lost too much, reading every slack first
  dict for {name pick} $picks {
    lassign $pick cell master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set library_master [$db findMaster $master]
    if {$library_master eq "NULL"} {
      error "eco: no master $master for $name"
    }
    dict set picks $name [list $cell [[$inst getMaster] getName]]
    $inst swapMaster $library_master
  }
  set losers {}
  dict for {name swap} $picks {
    lassign $swap cell old_master
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $setup_limit} {
        lappend losers $name
        break
      }
    }
  }
  foreach name $losers {
    [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $picks $name] 1]]
    dict set blocked $name 1
  }
  set kept 0
  dict for {name swap} $picks {
    if {$name ni $losers} {
      dict set hold_swaps $name 1
      incr kept
    }
  }

  # Undo the whole round if the worst setup still got worse
  if {[corner_slack slow max] < $setup_before_hold - 0.01} {
    dict for {name swap} $picks {
      [$block findInst $name] swapMaster [$db findMaster [lindex $swap 1]]
      dict unset hold_swaps $name
      dict set blocked $name 1
    }
    puts "eco: hold round $round undone, worst setup [format %.2f [corner_slack slow max]] ps"
    break
  }
  puts [format "eco: hold round %d, %d failing paths, %d without a cell to slow, %d swaps kept,\
    %d undone, worst hold %.2f ps, worst setup %.2f ps" $round $failing $unfixable $kept \
    [expr {[dict size $picks] - $kept}] [corner_slack fast min] [corner_slack slow max]]
}
report_corner_slack "eco: after the hold swaps"

# Swap the driver of each pin over the slew limit, and the driver of that
# driver's input, to SLVT, which drives harder on the same layout. The ECO's repair estimates its new nets from
# placement, and in run top-eco-1 sign-off read 12 pins at SS and 26 at
# FF up to 30 ps over the 320 ps limit on that layout's extraction. A swap
# that leaves a hold miss through its cell is put back.
proc slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -format end
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set pins [slew_pins]
  puts "eco: slew round $round, [llength $pins] pins over the limit"
  set drivers {}
  foreach pin $pins {
    if {[llength [get_ports -quiet $pin]]} {
      puts "eco: port $pin over the slew limit, left as it is"
      continue
    }
    # The driver, and the driver of its input, whose edge the driver
    # passes on
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [[sta::sta_to_db_inst $cell] getName] $cell
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach previous [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          set previous_cell [get_cells -of_objects $previous]
          if {[clock_cell $previous_cell]} continue
          dict set drivers [[sta::sta_to_db_inst $previous_cell] getName] $previous_cell
        }
      }
    }
  }
  set swapped {}
  dict for {name cell} $drivers {
    if {[regexp {^(.+)_(R|L)$} [get_property $cell ref_name] -> base flavor]} {
      [$block findInst $name] swapMaster [$db findMaster ${base}_SL]
      lappend swapped $name $cell
    }
  }
  if {![llength $swapped]} break
  set undone 0
  foreach {name cell} $swapped {
    if {[hold_miss $cell]} {
      [$block findInst $name] swapMaster [$db findMaster [dict get $masters $name]]
      incr undone
    } else {
      lappend slew_swaps $name
    }
  }
  puts "eco: slew round $round, [expr {[llength $swapped] / 2}] drivers swapped to SLVT, $undone put back for hold"
}
report_check_types -max_slew -violators -format end
report_corner_slack "eco: after the slew swaps"

# Only threshold flavors may change, and every wire must stay
set changed 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {[regsub {_(R|L|SL)$} $old ""] ne [regsub {_(R|L|SL)$} $new ""]} {
    error "eco: [$inst getName] changed from $old to $new, not a threshold swap"
  }
  if {$old ne $new} {
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: [llength [$block getInsts]] cells, [dict size $masters] before"
}
foreach name $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco: the net $name lost its wire"
  }
}
puts "eco: $changed cells changed flavor, all [llength $wired] wired nets keep their wires"

# Report before and after
set setup_end [corner_slack slow max]
set hold_end [corner_slack fast min]
puts [format "eco: setup at slow %.2f ps before and %.2f ps after, TNS %.1f and %.1f ps" \
  $setup_start $setup_end $setup_tns_start [corner_tns slow max]]
puts [format "eco: hold at fast %.2f ps before and %.2f ps after, TNS %.1f and %.1f ps" \
  $hold_start $hold_end $hold_tns_start [corner_tns fast min]]
puts "eco: [expr {[llength $setup_swapped] - $clock_restored - $hold_restored}] setup swaps,\
  [dict size $hold_swaps] hold swaps, [dict size $blocked] hold swaps undone"
puts "eco: SLVT cells $slvt_start before and [slvt_count] after, of [dict size $masters]"
report_worst_slack -max
report_worst_slack -min
report_tns

# Stop where the swaps left either check short and worse than before,
# since no cell can be added here
if {$setup_end < min($setup_start, 0.0) - 0.01} {
  error [format "eco: the swaps made setup worse (%.2f ps)" $setup_end]
}
if {$hold_end < min($hold_start, 0.0) - 0.01} {
  error [format "eco: the swaps made hold worse (%.2f ps)" $hold_end]
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
