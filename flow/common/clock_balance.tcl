# Clock branch balancing

# The tree builder gives every clock gate a tree of its own and balances
# those trees against the free register tree only coarsely. This script
# measures the mean slow-corner arrival under every leaf of the finished
# tree and puts delay buffers in front of the early leaves, so that their
# means come within half a buffer delay of a target. The target is a high
# percentile of the leaf means rather than the latest, because a few late
# leaves would otherwise put a buffer on nearly every other leaf. It needs
# propagated clocks and placement parasitics.

set balance_buffer [lindex $::env(CLOCK_BALANCE_BUFFER) 0]
set balance_percentile $::env(CLOCK_BALANCE_PERCENTILE)
set ::balance_block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster $balance_buffer]
if {$::balance_master eq "NULL"} {
  error "clock_balance: no master $balance_buffer"
}

proc clock_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc clock_gate_master {master} {
  return [string match ICG* [$master getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  if {[clock_gate_master [$inst getMaster]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "POWER"} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_path $iterm]] arrival_max_rise]
}

# Collect the leaves: clock buffers and gates whose output drives only sinks
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![clock_buffer_master [$inst getMaster]] && ![clock_gate_master [$inst getMaster]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[clock_buffer_master $master] || [clock_gate_master $master]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    if {$leaf && [llength $sinks] > 0} {
      lappend leaves $inst $sinks
    }
  }
  return $leaves
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc mean_arrival {sinks} {
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [pin_arrival $sink]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Put COUNT delay buffers in front of the input pin ITERM
proc insert_delay {iterm count} {
  global balance_master balance_block
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::balance_count]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $balance_block $balance_master clkbal_$index]
    set new_net [odb::dbNet_create $balance_block clkbal_net_$index]
    $new_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
  }
}

# Move each flop that hangs on a branch net to the nearest leaf below it.
# The tree builder leaves a few flops on nets that also drive buffers, and
# such a flop is clocked up to 100 ps early at the end of a long wire. SRAM
# clock pins stay where the clock tree's finishing script hung them, and
# the tree's dummy loads stay on their branches.
proc leaves_below {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      set branch 0
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[clock_buffer_master [$inst getMaster]]} {
          set output [clock_output $inst]
          if {$output ne "NULL"} {
            lappend next $output
          }
          set branch 1
        } elseif {[clock_gate_master [$inst getMaster]]} {
          set branch 1
        }
      }
      if {!$branch && $current ne $net} {
        lappend leaves $current
      }
    }
    set frontier $next
  }
  return $leaves
}

proc distance {point other} {
  lassign $point x0 y0
  lassign $other x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set moved 0
foreach net [$::balance_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set strays {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[clock_buffer_master $master] || [clock_gate_master $master]} {
      set branch 1
    } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend strays $iterm
    }
  }
  if {!$branch || ![llength $strays]} continue
  set leaves [leaves_below $net]
  if {![llength $leaves]} continue
  foreach iterm $strays {
    set location [[$iterm getInst] getLocation]
    set nearest ""
    foreach leaf $leaves {
      set here [distance $location [[[$leaf getFirstOutput] getInst] getLocation]]
      if {$nearest eq "" || $here < $best} {
        set nearest $leaf
        set best $here
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    puts "clock_balance: [pin_path $iterm] moved from branch [$net getName] to leaf [$nearest getName]"
    incr moved
  }
}
puts "clock_balance: $moved flops moved from branch nets to leaves"

set ::balance_count 0

# Measure one buffer's delay on a lone leaf input
set leaves [clock_leaves]
set leaf_means {}
foreach {inst sinks} $leaves {
  lappend leaf_means [list $inst $sinks [mean_arrival $sinks]]
}
set latest [tcl::mathfunc::max {*}[lmap entry $leaf_means {lindex $entry 2}]]
set earliest [tcl::mathfunc::min {*}[lmap entry $leaf_means {lindex $entry 2}]]
puts "clock_balance: [llength $leaf_means] leaves, mean arrivals [format %.1f $earliest] to [format %.1f $latest] ps"

set probe [lindex $leaf_means 0]
set probe_input [clock_input [lindex $probe 0]]
set before [pin_arrival $probe_input]
insert_delay $probe_input 1
estimate_parasitics -placement
set step [expr {[pin_arrival $probe_input] - $before}]
puts "clock_balance: one $balance_buffer adds [format %.1f $step] ps"

# Delay every early leaf towards the latest, in two rounds
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach {inst sinks} $leaves {
    lappend means $inst [mean_arrival $sinks]
  }
  set target [percentile [dict values $means] [expr {$balance_percentile / 100.0}]]
  set inserted 0
  foreach {inst mean} $means {
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count <= 0} continue
    insert_delay [clock_input $inst] $count
    incr inserted $count
  }
  puts "clock_balance: round $round, target [format %.1f $target] ps, $inserted buffers"
}

# Report the spread that is left
estimate_parasitics -placement
set means {}
foreach {inst sinks} $leaves {
  lappend means [mean_arrival $sinks]
}
puts "clock_balance: $::balance_count buffers, leaf means [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps"
