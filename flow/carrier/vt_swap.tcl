# Threshold swaps that keep every wire

# Swap every cell on the data paths within MARGIN ps of a setup miss to the
# fastest threshold, for up to ROUNDS rounds, and return the swapped cells.
# The kit's repair does its swaps through the global router's incremental
# mode, which clears the wires of every net whose cell it tried, kept or
# undone (211 nets lost their wires for 107 kept swaps on carrier-route-6),
# so these swaps go straight to the database. The three flavors differ
# only in their implant layer, so a swap keeps the cell's pins and wires.
proc swap_to_fastest {margin rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(.+)_(R|L)$} $master -> base]} {
          dict set candidates [[sta::sta_to_db_inst $cell] getName] ${base}_SL
        }
      }
    }
    if {[dict size $candidates] == 0} break
    dict for {name master} $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "swap_to_fastest: no instance $name"
      }
      $inst swapMaster [$db findMaster $master]
      lappend swapped $name
    }
    puts [format "swap_to_fastest: round %d, %d cells swapped, worst setup %.2f ps" $round \
      [dict size $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
  return $swapped
}

# Return the names of the signal and clock nets that have a wire
proc wired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
