# Clock tree report

# Print under the label in clock_report_label
set report_block [ord::get_db_block]
set report_label $::clock_report_label
set report_limit 60.0

# List the input pins on a clock tree from its port, through buffers,
# inverters and clock gates, down to register and partition clock pins
proc report_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins $iterm
      if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Return the worst rising or falling slew at a pin in one corner in ps
proc report_pin_slew {iterm scene} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set slew 0.0
  foreach vertex [[get_pins $name] vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
  }
  return $slew
}

# Collect the registers whose D or Q reaches a receive port through
# buffers only
set port_registers {}
foreach bterm [$report_block getBTerms] {
  if {![regexp {^rx_(in|out)_} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] in {D Q QN}} {
          dict set port_registers [$inst getName] 1
        }
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set other [$inst findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]]
        if {[lsearch -exact $nets [$other getNet]] < 0} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}

# Bring the timing up to date, since reading a vertex's slew does not
set report_scene [sta::find_scene [lindex [sta::scenes] 0]]
sta::worst_slack_scene $report_scene max

set tree_pins {}
foreach port {clk rx_clk} {
  dict set tree_pins $port [report_tree_pins $port]
}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]

  # Worst slew on each tree
  foreach port {clk rx_clk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach iterm [dict get $tree_pins $port] {
      set slew [report_pin_slew $iterm $scene]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      incr over [expr {$slew > $report_limit}]
    }
    puts [format "%s: %s %s tree, %d pins, worst slew %.1f ps at %s, %d over %.0f ps" $report_label $name $port \
      [llength [dict get $tree_pins $port]] $worst $worst_pin $over $report_limit]
  }

  # Slew at each partition's clock pin
  set figures {}
  foreach inst [$report_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend figures [format "%s %.1f" [$inst getName] [report_pin_slew [$inst findITerm clk] $scene]]
    }
  }
  puts "$report_label: $name partition clock pin slew (ps): [join [lsort -dictionary $figures] {, }]"

}

# Spread of rx_clk at the receive port registers, on the latest arrival
# over the loaded corners (the slow one where it is loaded)
set arrivals [lmap register [dict keys $port_registers] {get_property [get_pins $register/CLK] arrival_max_rise}]
puts [format "%s: rx_clk at %d port registers from %.1f to %.1f ps, spread %.1f ps (%s)" $report_label \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [join [sta::scenes] {, }]]

# Largest distance of a port register from the registers' mean, late and
# early. With the slow and fast corners loaded, the late arrival is the
# slow corner's and the early one the fast corner's. Sign-off's port skew
# rule, read at its tighter figure, allows 30 ps.
foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
  set arrivals [lmap register [dict keys $port_registers] {get_property [get_pins $register/CLK] $property}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set far 0.0
  foreach arrival $arrivals {
    set far [expr {max($far, abs($arrival - $mean))}]
  }
  puts [format "%s: rx_clk %s at the port registers, mean %.1f ps, %.1f ps at most from it (%s)" \
    $report_label $edge $mean $far [join [sta::scenes] {, }]]
}
