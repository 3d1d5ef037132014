# Top-level scan chain stitching

set block [ord::get_db_block]

# Sort the top's scan flops by shift clock. The AXI4-Lite flops shift on clk,
# which test_mode selects for them, so they join the clk chains.
set core {}
set receive {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {$clocks eq {rx_clk}} {
    lappend receive $inst
  } elseif {[llength $clocks] && "rx_clk" ni $clocks} {
    lappend core $inst
  } else {
    error "scan_stitch: [$inst getName] has clocks {$clocks}"
  }
}

# Order flops into chains: cut them into columns of equal count, west to
# east, and run south along each column's west half and back north along
# its east half
proc scan_columns {flops count} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $located [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 2 [lrange $members $half end]]]
    lappend chains [lmap entry $order {lindex $entry 0}]
  }
  return $chains
}

# Link flops from a net, and return the net of the last flop's output.
# SDFH has only QN, so every link inverts.
proc scan_link {net flops} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# Trace a scan_out port back through buffers to the cell that drives it.
# Returns the driver's output pin, then each buffer and the net it drives.
proc scan_driver {port} {
  set feeders {}
  set net [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: [$port getName] has no driver"
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $driver {*}$feeders]
    }
    lappend feeders [$driver getInst] $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Hand a scan_out port over to a net, and remove the buffers that fed it.
# The net that the port leaves keeps the port's name, and write_verilog
# would join it to the port, so it is renamed and the port's new net takes
# the name instead.
proc scan_port {port net feeders} {
  $port connect $net
  foreach {feeder feeder_net} $feeders {
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $feeder_net
  }
  set name [$port getName]
  set old [[ord::get_db_block] findNet $name]
  if {$old ne "NULL" && $old ne $net} {
    $old rename [regsub {^scan_out} $name scan_link]
    puts "scan_stitch: the old net of $name is now [$old getName]"
  }
  $net rename $name
}

# Chains 0 to 7: put the top's clk flops after the partitions, which the RTL
# chains from scan_in through carrier 0 to carrier 7, so that each chain
# leaves the die from a flop in the strip next to its scan_out pin
set chain 0
foreach flops [scan_columns $core 8] {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set feed [scan_driver $scan_out]
  set driver [lindex $feed 0]
  if {[[$driver getInst] getName] ne "u_carrier7"} {
    error "scan_stitch: scan_out\[$chain\] comes from [[$driver getInst] getName], not carrier 7"
  }
  scan_port $scan_out [scan_link [$driver getNet] $flops] [lrange $feed 1 end]
  puts "scan_stitch: chain $chain on clk, [llength $flops] top flops after the partitions"
  incr chain
}

# Chains 8 and 9: the pass-through flops, from scan_in to scan_out in place
# of the tie cell that held scan_out low
foreach flops [scan_columns $receive 2] {
  # Move a synchronizer's first stage off the end of the chain
  if {[regexp {(^|/)stage1\W} "[[lindex $flops end] getName] "]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set feed [scan_driver $scan_out]
  set tie [[lindex $feed 0] getInst]
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a constant"
  }
  scan_port $scan_out [scan_link $net $flops] [lrange $feed 1 end]

  # Remove the tie cell once it drives nothing
  set tie_net [[lindex $feed 0] getNet]
  if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain on rx_clk, [llength $flops] flops"
  incr chain
}
