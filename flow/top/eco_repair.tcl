# Top ECO on the routed layout: cells that need new wires
#
# ECO_STEP selects the session:
#   repair    both corners, from 6_final: clock delay in front of the
#             partitions whose port inputs miss setup, port registers moved
#             off late clock leaves, slew repair and hold repair; writes
#             6_eco_held
#   crossing  the fast corner alone, from 6_eco_held: hold repair of the
#             paths between clk and the AXI4-Lite clocks, which a session
#             with both corners cannot time; writes 6_eco_crossed
#   shift     the fast corner alone in the shift mode, from 6_eco_crossed:
#             a delay buffer in front of each register pin that misses hold
#             there; writes 6_eco_shifted
#   capture   the same in the capture mode, from 6_eco_shifted; writes
#             6_eco_placed
#   extract   extraction of the rewired layout 6_eco_wired
# The rewiring between crossing and extract is flow/carrier/eco_wiring.tcl,
# and the threshold swaps after extract are flow/top/eco.tcl.

set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl

# A cell's place and footprint; a threshold swap keeps both, since the
# kit's three flavors differ only in their implant layer
proc footprint {inst} {
  list {*}[$inst getLocation] [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
}

if {$step eq "extract"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_eco_wired.odb 6_eco_wired.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco_wired.spef
  puts "eco_repair: wrote $results/6_eco_wired.spef"
  exit
}

if {$step eq "repair"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
  set spef $results/6_final.spef
  set corners {slow fast}
} elseif {$step in {crossing shift capture}} {
  # Read the fast views alone. With both corners in one session the
  # divided axil_clk and the forwarded axil_aclk take the other corner's
  # latency up to their divider, so the repair step leaves their hold
  # checks against clk out (repair.sdc), as global route does.
  source_env_var_if_exists PLATFORM_TCL
  set partition_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_slow.lib]
  if {$partition_view eq ""} {
    error "eco_repair: no partition view among the libraries"
  }
  set partition_view [string map {_slow.lib _fast.lib} $partition_view]
  foreach library [concat $::env(BC_NLDM_LIB_FILES) \
      [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_*] $partition_view] {
    read_liberty $library
  }
  read_db $results/[dict get {crossing 6_eco_held shift 6_eco_crossed capture 6_eco_shifted} $step].odb
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set spef $results/6_final.spef
  set corners {}
} else {
  error "eco_repair: unknown step $step"
}
source $::env(PROJECT_ROOT)/flow/top/report_slack.tcl
source $::env(PROJECT_ROOT)/flow/carrier/vt_swap.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Read the extraction, then the constraints on the extracted tree, so that
# the port delays count from the register at the tree's mean, then the
# extraction again, since the loads that the SDC sets are timed only after
# that. Nets that the step before changed lost their wires: their
# extraction no longer fits their pins, and they are estimated from
# placement instead.
proc read_extraction {spef corners} {
  if {![llength $corners]} {
    # One corner: estimating a single net stopped the tool here (signal 11
    # in computeAverageCutResistance), so every net is estimated first and
    # the extraction then replaces the estimate wherever it names the net
    estimate_parasitics -placement
    read_spef $spef
    est::set_parasitics_src placement
    return 0
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
  return $estimated
}
set_propagated_clock [all_clocks]
read_extraction $spef $corners
set ::clock_tree_built 1
if {$step eq "crossing"} {
  set ::SIGNOFF_MODE func
} elseif {$step in {shift capture}} {
  set ::SIGNOFF_MODE $step
}
# Leave test_mode free in the test modes. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so the registers behind the
# gates were untimed here, among them the bridge's read data, whose scan
# link and data path into axil_rdata[7] sign-off read at -8.1 ps at FF in
# shift and capture (run top-eco-2). Free, it also times the paths that
# test_mode at 1 would remove, which only adds checks.
if {$step in {shift capture}} {
  rename set_case_analysis eco_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] eq "test_mode" && $value == 1} {
        puts "eco_repair: test_mode left free"
        continue
      }
      lappend kept $object
    }
    if {[llength $kept]} {
      eco_set_case_analysis $value $kept
    }
  }
}
source $::env(TOP_SDC)
if {$step eq "repair"} {
  source $::env(PROJECT_ROOT)/flow/top/repair.sdc
}
set estimated [read_extraction $spef $corners]
puts "eco_repair: $estimated nets without a wire estimated from placement"
report_corner_slack "eco_repair $step: before"

# Note every cell's footprint and every wired net
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set wired [wired_nets]

# Note the port nets' wires for the rewiring's report, by their count of
# path entries
if {$step eq "repair"} {
  set wires [open $results/6_eco_port_wires.txt w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set wire [$net getWire]
      puts $wires [list [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire length]}]]
    }
  }
  close $wires
}
set moved_nets {}

# Open the routed layout for repair
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc db_iterm {pin} {
  [sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]
}

proc corner_slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

if {$step eq "repair"} {

  # Clock a partition later where its port inputs miss setup. The top's
  # tree clocks the partitions' registers about 110 ps before the mean
  # that the port budgets count from (run top-route-6), so an encoder
  # input that crosses a partition misses by the wire's delay (design
  # review R43). A buffer stage in front of the partition's clock driver
  # moves all its registers later; the paths out of the partition, with
  # over 160 ps of setup slack there, and the hold into it pay for it, and
  # hold repair below mends the hold.
  proc partition_setup {name} {
    set inputs 1e9
    set outputs 1e9
    set cell [get_cells $name]
    foreach path [find_timing_paths -path_delay max -scenes slow \
        -to [get_pins -of_objects $cell -filter "direction == input"] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max 200] {
      if {[get_property [get_property $path startpoint] is_port]} {
        set inputs [expr {min($inputs, [get_property $path slack])}]
      }
    }
    foreach path [find_timing_paths -path_delay max -scenes slow \
        -through [get_pins -of_objects $cell -filter "direction == output"] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max 200] {
      set outputs [expr {min($outputs, [get_property $path slack])}]
    }
    list $inputs $outputs
  }
  set target $::env(TOP_ECO_SETUP_TARGET)
  set stage_cell [lindex [get_lib_cells */$::env(TOP_ECO_CLOCK_DELAY_CELL)] 0]
  for {set k 0} {$k < 8} {incr k} {
    set name u_carrier$k
    set driver [$block findInst ${name}_clkdriver]
    if {$driver eq "NULL"} {
      error "eco_repair: no clock driver ${name}_clkdriver"
    }
    lassign [partition_setup $name] inputs outputs
    set stages 0
    while {$inputs < $target && $stages < $::env(TOP_ECO_CLOCK_DELAY_STAGES)} {
      set input_net [[$driver findITerm A] getNet]
      set location [$driver getLocation]
      incr stages
      insert_buffer -buffer_cell $stage_cell -load_pins [get_pins ${name}_clkdriver/A] \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name ${name}_clkeco_$stages -net_name ${name}_clkeco_net_$stages
      # The command may add a number to the names that it is given, so the
      # new buffer is found as the driver of the clock driver's input
      set stage [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
      if {[$stage getName] eq [[[$input_net getFirstOutput] getInst] getName]} {
        error "eco_repair: no buffer inserted in front of ${name}_clkdriver"
      }
      puts "eco_repair: [$stage getName] in front of ${name}_clkdriver"
      foreach iterm [$stage getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $net setSigType CLOCK
          est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
      }
      lassign [partition_setup $name] new_inputs new_outputs
      puts [format "eco_repair: %s clock stage %d, port inputs %.1f to %.1f ps, outputs %.1f to %.1f ps at SS" \
        $name $stages $inputs $new_inputs $outputs $new_outputs]
      set inputs $new_inputs
      set outputs $new_outputs
      if {$outputs < $target} {
        error [format "eco_repair: %s's outputs fell to %.1f ps of setup" $name $outputs]
      }
    }
    if {$inputs < $target} {
      puts [format "eco_repair: %s port inputs still %.1f ps at SS after %d stages" $name $inputs $stages]
    }
  }
  report_corner_slack "eco_repair: after the partition clock stages"

  # Estimate the nets of every cell that the ECO added
  proc estimate_new_nets {} {
    foreach inst [$::block getInsts] {
      if {[dict exists $::before [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
      }
    }
  }
  # Speed up the clock branches that reach port registers late. In run
  # top-eco-3 the tree clocked the strip's broadcast registers behind
  # u_pkt_in/u_broadcast_gate 47 to 85 ps after the port registers' mean
  # (973 ps at SS), on chains of about eleven LVT buffers below the gate,
  # and no leaf near the mean lay within reach of any of those 524
  # registers. The buffers and inverters between such a register and the
  # first cell above it that is neither (its clock gate or the root) are
  # swapped to SLVT: the same footprint, so no wire changes. Registers on
  # the same branch that are not port registers move with it, and the
  # hold repair below mends the paths that the earlier edge makes short.
  proc clock_arrival_times {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      if {![dict exists $corners slow]} continue
      dict set times [[sta::sta_to_db_inst [$pin instance]] getName] \
        [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
  }
  set inputs [all_inputs -no_clocks]
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  proc port_mean {times} {
    set sum 0.0
    set count 0
    dict for {name time} $times {
      if {[dict exists $::port_registers $name]} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    expr {$sum / $count}
  }
  set times [clock_arrival_times]
  set mean [port_mean $times]
  set swapped_clock {}
  dict for {name time} $times {
    if {![dict exists $port_registers $name] || $time <= $mean + $::env(TOP_ECO_PORT_SKEW)} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} break
      if {[regexp {^(.*)_(L|R)$} $master -> base] && ![dict exists $swapped_clock [$inst getName]]} {
        set faster [$db findMaster ${base}_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          dict set swapped_clock [$inst getName] $master
        }
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set new_times [clock_arrival_times]
  set new_mean [port_mean $new_times]
  set late_before 0
  set late_after 0
  dict for {name time} $times {
    if {![dict exists $port_registers $name]} continue
    if {$time > $mean + $::env(TOP_ECO_PORT_SKEW)} { incr late_before }
    if {[dict get $new_times $name] > $new_mean + $::env(TOP_ECO_PORT_SKEW)} { incr late_after }
  }
  puts [format "eco_repair: %d clock buffers swapped to SLVT; port registers late by over %s ps: %d (mean %.1f ps) before, %d (mean %.1f ps) after" \
    [dict size $swapped_clock] $::env(TOP_ECO_PORT_SKEW) $late_before $mean $late_after $new_mean]
  report_corner_slack "eco_repair: after the clock branch swaps"

  # Move the port registers that the tree clocks later than the port
  # registers' mean by more than the limit allows, onto a leaf of the same
  # gated branch that reaches its registers near the mean. Arrivals are
  # read as sign-off reads them, midway between early and late.
  set inputs [all_inputs -no_clocks]
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  proc gate_root {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [$net getName]
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set port_times {}
  set leaf_times {}
  dict for {pin corners} $arrivals {
    if {![dict exists $corners slow]} continue
    set time [sta::time_sta_ui [dict get $corners slow]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaf_times [$net getName] $time
    if {[dict exists $port_registers [$inst getName]]} {
      dict set port_times [$inst getName] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_times]] / [dict size $port_times]}]
  set limit $::env(TOP_ECO_PORT_SKEW)
  puts [format "eco_repair: %d port registers on clk, mean arrival %.1f ps at SS" [dict size $port_times] $mean]
  set moved 0
  dict for {name time} $port_times {
    if {$time <= $mean + $limit} continue
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set own [$clock_iterm getNet]
    set root [gate_root $own]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    dict for {leaf times} $leaf_times {
      if {$leaf eq [$own getName]} continue
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {abs($leaf_mean - $mean) > $limit / 2.0} continue
      set net [$block findNet $leaf]
      if {[gate_root $net] ne $root} continue
      if {[$net getFirstOutput] eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [[$sink getInst] getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    # A leaf that the register joins far from its registers gives it a long
    # clock wire: 37 um gave 98 ps of clock slew at TT and a hold miss at
    # its scan input (run top-eco-2)
    if {$best eq "" || [ord::dbu_to_microns $best_distance] > $::env(TOP_ECO_LEAF_DISTANCE)} {
      puts [format "eco_repair: no leaf near the mean within %s um of %s (%.1f ps)" \
        $::env(TOP_ECO_LEAF_DISTANCE) $name $time]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    lappend moved_nets $own $best
    est::estimate_parasitic_net [sta::find_net [$own getName]]
    est::estimate_parasitic_net [sta::find_net [$best getName]]
    incr moved
    puts [format "eco_repair: %s from %s (%.1f ps, mean %.1f) to %s, %.1f um away" $name \
      [$own getName] $time $mean [$best getName] [ord::dbu_to_microns $best_distance]]
  }
  puts "eco_repair: $moved port registers moved to another clock leaf"

  # Take the worst setup paths around the buffer trees of high-fanout nets.
  # The worst path of run top-eco-3 (-164.7 ps at SS) ran from the core
  # reset register u_rst_pipe/unit_rst_n through its net's five levels of
  # buffers (135, 28, 68, 13 and 96 loads, 560 ps) into the clock divider
  # u_clkdiv, which the tree clocks early. Where a failing path leaves a
  # net of more than the split fanout and then runs through two or more
  # buffers alone, its next pin is moved onto that net, behind a buffer
  # beside the net's driver and, if far, a repeater halfway. A bypass that
  # does not improve the endpoint's slack is reported.
  proc path_points {path} {
    lmap point [get_property $path points] {get_property $point pin}
  }
  set bypass_cell [lindex [get_lib_cells */$::env(TOP_ECO_SPLIT_CELL)] 0]
  # Find every bypass first: a path found before a netlist change cannot be
  # read after it (the kit stopped with signal 6 in a trial)
  set bypasses {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(TOP_ECO_BYPASS_PATHS) \
      -endpoint_path_count 1 -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set pins [path_points $path]
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set pin [lindex $pins $i]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -of_objects $pin]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      if {$loads <= $::env(TOP_ECO_SPLIT_FANOUT)} continue
      # Count the buffers that follow alone on the path
      set buffers 0
      set j [expr {$i + 1}]
      while {$j + 1 < [llength $pins]} {
        set cell [get_cells -of_objects [lindex $pins $j]]
        if {![regexp {^BUF} [get_property $cell ref_name]]} break
        incr buffers
        set j [expr {$j + 2}]
      }
      if {$buffers >= 2 && $j < [llength $pins]} {
        set target [get_full_name [lindex $pins $j]]
        if {![dict exists $bypasses $target]} {
          dict set bypasses $target [list [get_full_name $net] $end $slack]
        }
      }
      break
    }
  }
  set bypassed 0
  dict for {target entry} $bypasses {
    lassign $entry source end slack
    set target_iterm [db_iterm [get_pins $target]]
    set old_net [$target_iterm getNet]
    set source_net [$block findNet $source]
    if {$source_net eq "NULL" || [$source_net getFirstOutput] eq "NULL"} continue
    set driver [$source_net getFirstOutput]
    lassign [iterm_xy $driver] dx dy
    lassign [iterm_xy $target_iterm] tx ty
    $target_iterm disconnect
    $target_iterm connect $source_net
    insert_buffer -buffer_cell $bypass_cell -load_pins [list $target] \
      -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
      -buffer_name eco_bypass -net_name eco_bypass_net
    set distance [ord::dbu_to_microns [expr {abs($tx - $dx) + abs($ty - $dy)}]]
    if {$distance > $::env(TOP_ECO_REPEAT_DISTANCE)} {
      insert_buffer -buffer_cell $bypass_cell -load_pins [list $target] \
        -location [list [ord::dbu_to_microns [expr {($dx + $tx) / 2}]] [ord::dbu_to_microns [expr {($dy + $ty) / 2}]]] \
        -buffer_name eco_bypass -net_name eco_bypass_net
    }
    lappend moved_nets $old_net $source_net
    foreach net [list $old_net $source_net [$target_iterm getNet]] {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    estimate_new_nets
    set after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $end]] 0] slack]
    incr bypassed
    puts [format "eco_repair: %s moved from %s onto %s (%.1f um from its driver), %s %.1f to %.1f ps at SS%s" \
      $target [$old_net getName] $source $distance $end $slack $after \
      [expr {$after > $slack ? "" : ", no better"}]]
  }
  puts "eco_repair: $bypassed setup paths taken around a buffer tree"
  report_corner_slack "eco_repair: after the bypasses"

  # Buffer the nets over the slew limit. The 10% margin covers the gap
  # between the estimate of a new net and its extraction.
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  puts "eco_repair: $slew_violations slew and $cap_violations capacitance violations"
  if {$slew_violations + $cap_violations > 0} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }

  # Mend the slew misses that repair left, read on the extraction. Repair
  # estimates the nets it tries from placement, which read a fanout-100 net
  # in the AXI4-Lite bridge and a group crossing's wire over a partition
  # within the limit, while sign-off read them up to 35 ps over it (run
  # top-route-6). A net with many loads gets a second buffer for the loads
  # farther from its driver; a buffer with few loads is sized up.
  proc slew_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -format end
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    return $pins
  }
  set split_cell [lindex [get_lib_cells */$::env(TOP_ECO_SPLIT_CELL)] 0]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }

  # The path that a chain of buffers follows from (x0, y0) to (x1, y1), in
  # database units, as a list of corner points: the straight line where it
  # crosses no partition, else the shortest of the paths with two corners
  # that go around the first partition it crosses, on a side 1 um outside
  # it, and cross none. No buffer can stand over a partition: legalization
  # moves each such buffer to the partition's nearest edge, where the
  # chain's buffers would stand together and leave the wire after them
  # undriven.
  proc inside_partition {x y} {
    set tolerance [ord::microns_to_dbu 1.0]
    foreach inst $::partitions {
      set box [$inst getBBox]
      if {$x > [$box xMin] + $tolerance && $x < [$box xMax] - $tolerance \
          && $y > [$box yMin] + $tolerance && $y < [$box yMax] - $tolerance} {
        return $inst
      }
    }
    return ""
  }
  proc path_crossing {points} {
    set step [ord::microns_to_dbu 2.0]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      if {$x1 eq ""} break
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {max(1, $length / $step)}]
      for {set k 1} {$k < $count} {incr k} {
        set inst [inside_partition [expr {$x0 + ($x1 - $x0) * $k / $count}] \
          [expr {$y0 + ($y1 - $y0) * $k / $count}]]
        if {$inst ne ""} {
          return $inst
        }
      }
    }
    return ""
  }
  proc path_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      if {$x1 eq ""} break
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
  }
  proc chain_path {x0 y0 x1 y1} {
    set straight [list $x0 $y0 $x1 $y1]
    set crossed [path_crossing $straight]
    if {$crossed eq ""} {
      return $straight
    }
    set box [$crossed getBBox]
    set gap [ord::microns_to_dbu 1.0]
    set best ""
    foreach cx [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]] {
      set candidate [list $x0 $y0 $cx $y0 $cx $y1 $x1 $y1]
      if {[path_crossing $candidate] eq "" && ($best eq "" || [path_length $candidate] < [path_length $best])} {
        set best $candidate
      }
    }
    foreach cy [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]] {
      set candidate [list $x0 $y0 $x0 $cy $x1 $cy $x1 $y1]
      if {[path_crossing $candidate] eq "" && ($best eq "" || [path_length $candidate] < [path_length $best])} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      puts "eco_repair: no path around [$crossed getName] from [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0], the straight line taken"
      return $straight
    }
    return $best
  }
  # The point at the distance d along a path, in microns
  proc path_point {points d} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      if {$x1 eq ""} break
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$d <= $length || $length == 0} {
        set f [expr {$length == 0 ? 0.0 : double($d) / $length}]
        return [list [ord::dbu_to_microns [expr {round($x0 + $f * ($x1 - $x0))}]] \
          [ord::dbu_to_microns [expr {round($y0 + $f * ($y1 - $y0))}]]]
      }
      set d [expr {$d - $length}]
    }
    return [list [ord::dbu_to_microns [lindex $points end-1]] [ord::dbu_to_microns [lindex $points end]]]
  }

  # Drive the loads of a net whose driver the repair does not size (a
  # partition's output pin, a register, a logic cell, a buffer at the
  # largest size) from a buffer beside the driver's pin, and from further
  # buffers on the path to the farthest load wherever that is longer than
  # TOP_ECO_REPEAT_DISTANCE, so that no driver, the unsized one included,
  # drives a wire longer than that. Stages sets the number of buffers; 0
  # lets the length decide. Returns the number inserted.
  proc buffer_chain {net_name pin x y loads stages} {
    set farthest 0
    set fx $x
    set fy $y
    foreach load $loads {
      lassign [iterm_xy [db_iterm $load]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance >= $farthest} {
        set farthest $distance
        set fx $lx
        set fy $ly
      }
    }
    set path [chain_path $x $y $fx $fy]
    set length [ord::dbu_to_microns [path_length $path]]
    if {$stages == 0} {
      set stages [expr {max(1, int(ceil($length / $::env(TOP_ECO_REPEAT_DISTANCE))))}]
    }
    set net [sta::find_net $net_name]
    set names {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      set location [path_point $path [expr {round([path_length $path] * double($stage) / $stages)}]]
      # The kit refuses some nets, such as a group crossing driven by its
      # margin buffer (RSZ-3017, trial on run top-eco-1); those are left
      if {[catch {insert_buffer -buffer_cell $::split_cell -net $net -location $location \
          -buffer_name eco_slew -net_name eco_slew_net} message]} {
        puts "eco_repair: $net_name left after [llength $names] buffers at $pin, no buffer could be inserted: $message"
        break
      }
      set net [get_nets -of_objects [lindex $loads 0]]
      set buffer [get_pins -of_objects $net -filter "direction == output"]
      lappend names [get_full_name [get_cells -of_objects $buffer]]
      est::estimate_parasitic_net $net
    }
    if {[llength $names]} {
      puts [format "eco_repair: %s driven through %d buffers along %.1f um (%d corners) to its farthest load for %s: %s" \
        $net_name [llength $names] $length [expr {[llength $path] / 2 - 2}] $pin [join $names " "]]
    }
    return [llength $names]
  }

  # Mend one net whose slew is too high at a pin: a net with many loads
  # gets a second buffer for the farther half, behind a buffer beside its
  # driver where that is not a buffer; a buffer driver with few loads is
  # sized up; any other driver gets a chain of buffers from its pin
  proc mend_slew {net_name pin} {
    set net [sta::find_net $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "eco_repair: $pin over the slew limit on $net_name, which [llength $drivers] cell pins drive"
      return
    }
    set driver [db_iterm [lindex $drivers 0]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [iterm_xy $driver] x y
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> size flavor]
    if {[llength $loads] >= 8} {
      if {!$buffer} {
        if {![buffer_chain $net_name $pin $x $y $loads 1]} return
        set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        set net [sta::find_net $net_name]
      }
      set far [lsort -integer -index 1 [lmap load $loads {
        lassign [iterm_xy [db_iterm $load]] lx ly
        list $load [expr {abs($lx - $x) + abs($ly - $y)}] $lx $ly
      }]]
      set far [lrange $far [expr {[llength $far] / 2}] end]
      set sx 0
      set sy 0
      foreach entry $far {
        incr sx [lindex $entry 2]
        incr sy [lindex $entry 3]
      }
      set cx [ord::dbu_to_microns [expr {($x + $sx / [llength $far]) / 2}]]
      set cy [ord::dbu_to_microns [expr {($y + $sy / [llength $far]) / 2}]]
      if {[catch {insert_buffer -buffer_cell $::split_cell -load_pins [lmap entry $far {lindex $entry 0}] \
          -location [list $cx $cy] -buffer_name eco_slew -net_name eco_slew_net} message]} {
        puts "eco_repair: $net_name left as it is at $pin, no buffer could be inserted: $message"
        return
      }
      puts "eco_repair: $net_name split at $pin, [llength $far] of [llength $loads] loads behind a new buffer"
    } elseif {$buffer && $size < 24} {
      set bigger [$::db findMaster [expr {$size < 12 ? "BUFx12f" : "BUFx24"}]_ASAP7_75t_$flavor]
      $inst swapMaster $bigger
      puts "eco_repair: [$inst getName] sized up from $master to [$bigger getName] for $pin"
    } else {
      buffer_chain $net_name $pin $x $y $loads 0
      return
    }
    est::estimate_parasitic_net $net
  }

  # Find the nets first: a split moves loads, and with them violators, onto
  # a new net, which must not be mended again in the same pass
  set violating {}
  foreach pin [slew_violators] {
    if {[llength [get_ports -quiet $pin]]} {
      puts "eco_repair: port $pin over the slew limit, left to the port's own buffer"
      continue
    }
    dict set violating [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net_name pin} $violating {
    mend_slew $net_name $pin
  }
  estimate_new_nets

  # Hold the nets that the ECO has changed so far well inside the limit,
  # since they are estimated from placement until they are routed: with
  # the limit itself, 12 pins at SS and 26 at FF came out up to 30 ps over
  # it in sign-off, on a net that the estimate read at 160 ps (run
  # top-eco-1). Routed nets keep the extraction, which sign-off reads
  # alike, and the limit itself.
  proc changed_net_slews {limit} {
    set nets {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $::before $name] && [dict get $::before $name] eq [footprint $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] 1
        }
      }
    }
    set over {}
    foreach name [dict keys $nets] {
      set net [sta::find_net $name]
      if {$net eq "NULL"} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
          dict set over [get_full_name $net] [list [get_full_name $pin] $slew]
        }
      }
      # Split a changed net with many loads whatever its estimate, which
      # read the reset net's new buffer on 65 loads at 160 ps against
      # 337 ps in the extraction (run top-eco-2)
      if {[llength $loads] > $::env(TOP_ECO_SPLIT_FANOUT) && ![dict exists $over [get_full_name $net]]} {
        dict set over [get_full_name $net] [list [get_full_name [lindex $loads 0]] [llength $loads]]
        puts "eco_repair: [get_full_name $net] has [llength $loads] loads, split whatever its estimate"
      }
    }
    return $over
  }
  set changed_limit $::env(TOP_ECO_SLEW_LIMIT)
  foreach pass {1 2 3} {
    set over [changed_net_slews $changed_limit]
    puts "eco_repair: pass $pass, [dict size $over] changed nets over $changed_limit ps"
    if {$pass == 3} {
      dict for {net_name entry} $over {
        puts [format "eco_repair: %s still at %.1f ps on %s" [lindex $entry 0] [lindex $entry 1] $net_name]
      }
      break
    }
    dict for {net_name entry} $over {
      mend_slew $net_name [lindex $entry 0]
    }
    estimate_new_nets
  }

  # Hold the partitions' input pins to the slew that their own constraints
  # allow. The partition's view carries no maximum transition (design
  # review R42), so neither repair nor sign-off sees these: in run
  # top-route-6, 241 pins were over 320 ps, scan links between partitions
  # up to 799 ps and packet links up to 571 ps.
  proc partition_pin_slews {limit} {
    set over {}
    foreach cell [get_cells -filter "ref_name == dlfb_carrier" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
          dict set over [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
        }
      }
    }
    return $over
  }
  # Three passes, since a sized-up buffer or a repeater can still leave a
  # long wire over the limit, which the next pass mends again
  set pin_limit $::env(TOP_ECO_PIN_SLEW)
  set before_pins {}
  foreach inst [$block getInsts] {
    dict set before_pins [$inst getName] 1
  }
  foreach pass {1 2 3 4} {
    set over [partition_pin_slews $pin_limit]
    set worst 0
    dict for {net_name entry} $over {
      set worst [expr {max($worst, [lindex $entry 1])}]
    }
    puts [format "eco_repair: pass %d, %d partition input nets over %s ps, worst %.1f ps" \
      $pass [dict size $over] $pin_limit $worst]
    if {$pass == 4} {
      dict for {net_name entry} $over {
        puts [format "eco_repair: %s still at %.1f ps on %s" [lindex $entry 0] [lindex $entry 1] $net_name]
      }
      break
    }
    dict for {net_name entry} $over {
      mend_slew $net_name [lindex $entry 0]
    }
    estimate_new_nets
  }

  # Hold the nets of the buffers that these passes added to the changed
  # nets' limit too. Their inputs are no partition pins, so the passes
  # above do not read them.
  proc added_net_slews {since limit} {
    set over {}
    foreach inst [$::block getInsts] {
      if {[dict exists $since [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
          set slew [get_property $pin slew_max]
          if {[string is double -strict $slew] && $slew > $limit} {
            dict set over [$net getName] [list [get_full_name $pin] $slew]
          }
        }
      }
    }
    return $over
  }
  foreach pass {1 2} {
    set over [added_net_slews $before_pins $changed_limit]
    puts "eco_repair: pass $pass, [dict size $over] nets of the partition passes' buffers over $changed_limit ps"
    if {$pass == 2} {
      dict for {net_name entry} $over {
        puts [format "eco_repair: %s still at %.1f ps on %s" [lindex $entry 0] [lindex $entry 1] $net_name]
      }
      break
    }
    dict for {net_name entry} $over {
      mend_slew $net_name [lindex $entry 0]
    }
    estimate_new_nets
  }
  report_check_types -max_slew -max_capacitance -violators -format end
}

# Repair hold, with the margin for the extraction of the new nets. In the
# crossing step the margin goes on the clk and AXI4-Lite crossings alone
# as inter-clock uncertainty over the SDC's 8 ps, since the other paths
# had theirs in the step before, and this session cannot see SS.
set margin $::env(TOP_ECO_HOLD_MARGIN)
if {$step eq "crossing"} {
  foreach {from to} {clk axil_clk axil_clk clk clk axil_aclk axil_clk axil_aclk} {
    set_clock_uncertainty -hold [expr {8 + $margin}] -from [get_clocks $from] -to [get_clocks $to]
  }
  set margin 0
}
if {$step in {shift capture}} {
  # Mend the paths between registers alone, each with a delay buffer in
  # front of its endpoint, up to four rounds
  set hold_cell [lindex [get_lib_cells */$::env(TOP_ECO_HOLD_CELL)] 0]
  set inserted 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} continue
      if {[get_property [get_cells -of_objects $end] ref_name] eq "dlfb_carrier"} continue
      if {[get_property [get_cells -of_objects $start] ref_name] eq "dlfb_carrier"} continue
      lappend ends $end [get_property $path slack]
    }
    if {![llength $ends]} break
    foreach {end slack} $ends {
      lassign [iterm_xy [db_iterm $end]] x y
      insert_buffer -buffer_cell $hold_cell -load_pins $end \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold -net_name eco_hold_net
      est::estimate_parasitic_net [get_nets -of_objects $end]
      incr inserted
      puts [format "eco_repair: %s round %d, delay buffer in front of %s (%.1f ps)" \
        $step $round [get_full_name $end] $slack]
    }
  }
  puts "eco_repair: $inserted delay buffers in the $step mode"
} else {
  repair_timing -hold -setup_margin $::env(TOP_SETUP_MARGIN) -hold_margin $margin -verbose
}
report_corner_slack "eco_repair $step: after repair"
report_worst_slack -max
report_worst_slack -min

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
# A buffer beside a partition's pin may find its nearest free site in the
# channel further off than the default reach (27 um), which failed for 5
# such buffers in a trial on run top-route-6
detailed_placement -max_displacement {2000 400}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of the nets that touch a new or changed cell, and of
# the clock leaves that a moved register left or joined
set touched {}
set changed 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[dict get $before [$inst getName]] eq [footprint $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $moved_nets {
  dict set touched [$net getName] $net
}
puts "eco_repair: $added cells added, $changed new or changed, [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set cleared 0
foreach name $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    incr cleared
  }
}
puts "eco_repair: $cleared more nets lost their wires in the repairs"
global_route -end_incremental

# Save with the routed layout's constraints, since this session's slew
# limit and mode are its own
set output [dict get {repair 6_eco_held crossing 6_eco_crossed shift 6_eco_shifted capture 6_eco_placed} $step]
orfs_write_db $results/$output.odb
file copy -force $results/6_final.sdc $results/$output.sdc
