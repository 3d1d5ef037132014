# Top's last ECO: threshold swaps on the finished layout of the timing ECO
# (flow/top/eco.tcl), one corner a session as sign-off times them. A swap
# keeps the cell's footprint, pins and wires, since the kit's three flavors
# differ only in their implant layer, so no net is routed again.
#
# FIX_STEP selects the session:
#   slew   the slow corner alone, from 6_final: the driver of each pin over
#          the slew limit, then that driver's own driver, swapped to SLVT;
#          writes 6_fix_slew
#   hold   the fast corner alone, from 6_fix_slew: on each path that misses
#          hold, the data cell nearest its endpoint that is not already the
#          slowest flavor, and that the slew step did not swap, swapped one
#          flavor slower; writes 6_fix_hold
#   check  the slow corner alone, from 6_fix_hold: stops on a setup miss at
#          SS, else writes 6_1_fill for the finishing steps
# Each session reads the extraction of the finished layout (6_final.spef),
# which the swaps do not change, and the functional mode's constraints.

source $::env(SCRIPTS_DIR)/util.tcl
set step $::env(FIX_STEP)
set results $::env(RESULTS_DIR)
set corner [dict get {slew slow hold fast check slow} $step]
set source [dict get {slew 6_final hold 6_fix_slew check 6_fix_hold} $step]

source_env_var_if_exists PLATFORM_TCL
set partition_view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_slow.lib]
if {$partition_view eq ""} {
  error "eco_fix: no partition view among the libraries"
}
set partition_view [string map [list _slow.lib _$corner.lib] $partition_view]
set kit_libs [expr {$corner eq "slow" ? $::env(WC_NLDM_LIB_FILES) : $::env(BC_NLDM_LIB_FILES)}]
foreach library [concat $kit_libs \
    [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) */dlfb_carrier_*] $partition_view] {
  read_liberty $library
}
read_db $results/$source.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]

# The extraction, then the constraints on the extracted tree, then the
# extraction again, as the ECO's other sessions read them
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(TOP_SDC)
read_spef $results/6_final.spef
report_worst_slack -max
report_worst_slack -min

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

# Swap an instance's master to another flavor of the same cell; return 1 if
# it changed
proc swap_flavor {name flavor} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_(R|L|SL)$} $master -> base own]} {
    return 0
  }
  if {$own eq $flavor} {
    return 0
  }
  set other [$::db findMaster ${base}_$flavor]
  if {$other eq "NULL"} {
    error "eco_fix: no master ${base}_$flavor for $name"
  }
  $inst swapMaster $other
  puts "eco_fix: $name from $master to [$other getName]"
  return 1
}

# The global router's callbacks, which a swap needs (eco.tcl). The
# incremental route is never ended, since no wire changes.
global_route -start_incremental

if {$step eq "slew"} {
  set swapped {}
  for {set round 1} {$round <= 2} {incr round} {
    set pins [slew_violators]
    puts "eco_fix: slew round $round, [llength $pins] pins over the limit at SS"
    if {![llength $pins]} break
    # Each round reaches one driver further back
    set names {}
    foreach pin $pins {
      set net [get_nets -of_objects [get_pins $pin]]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $swapped $name]} {
        set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
        if {$input eq ""} continue
        set back [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $back] != 1} continue
        set name [[sta::sta_to_db_inst [get_cells -of_objects $back]] getName]
      }
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      if {[swap_flavor $name SL]} {
        dict set swapped $name 1
      }
    }
  }
  set left [llength [slew_violators]]
  puts "eco_fix: [dict size $swapped] drivers swapped to SLVT, $left pins over the slew limit at SS"
  set channel [open $results/6_fix_slew.txt w]
  puts $channel [join [dict keys $swapped] \n]
  close $channel
  orfs_write_db $results/6_fix_slew.odb
} elseif {$step eq "hold"} {
  set channel [open $results/6_fix_slew.txt]
  set kept [split [string trim [read $channel]] \n]
  close $channel
  for {set round 1} {$round <= 3} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    puts "eco_fix: hold round $round, [llength $paths] endpoints miss at FF"
    if {![llength $paths]} break
    # Note every pick before the first swap: a path found before a netlist
    # change cannot be read after it
    set picks {}
    foreach path $paths {
      set ends {}
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![get_property $pin is_port]} {
          lappend ends [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        }
      }
      set pick ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set name [[sta::sta_to_db_inst $cell] getName]
        if {$name in $ends || $name in $kept} continue
        if {[regexp {_(SL|L)$} [get_property $cell ref_name] -> flavor]} {
          set pick [list $name [expr {$flavor eq "SL" ? "L" : "R"}]]
        }
      }
      set end [get_full_name [get_property $path endpoint]]
      if {$pick eq ""} {
        puts "eco_fix: no cell to slow on the path into $end"
      } else {
        dict set picks {*}$pick
      }
    }
    if {![dict size $picks]} break
    dict for {name flavor} $picks {
      swap_flavor $name $flavor
    }
  }
  report_worst_slack -min
  orfs_write_db $results/6_fix_hold.odb
} else {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slews [llength [slew_violators]]
  puts [format "eco_fix: setup %.2f ps and %d pins over the slew limit at SS" $setup $slews]
  if {$setup < 0} {
    error "eco_fix: the swaps leave a setup miss at SS"
  }
  orfs_write_db $results/6_1_fill.odb
  orfs_write_sdc $results/6_1_fill.sdc
}
