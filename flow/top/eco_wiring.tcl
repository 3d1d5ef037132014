# Top ECO rewiring
#
# The partition's rewiring (flow/carrier/eco_wiring.tcl), with three
# differences for the top:
# - A route that stops on a pin without an access point (DRT-1231) is not
#   started again in the same session, since the stopped route's partial
#   wiring stays in the layout. The session notes the cell in
#   6_eco_access.txt and stops, and the make recipe starts a new session
#   from 6_eco_placed.odb, which clears the nets of every noted cell before
#   it routes.
# - A supply via stack that a marker meets is kept where it is the only
#   stack on its rail. The short rows between the west core edge and the
#   macros (x 1.1 to 4.5 um) have one stack each, and their cells have no
#   VDD without it.
# - Router markers that a route leaves are routed again. ECO_WIRING_ROUND
#   0 routes the ECO's open nets on 6_eco_placed. A round above 0 takes
#   the rewired layout 6_eco_wired again where its route left markers
#   (6_eco_wired_drc.rpt), clears the signal nets in them, and those of
#   every noted cell, and routes them again; the make recipe gives each
#   round a session of its own. A round that finds no marker notes
#   6_eco_wiring.clean and stops.

set round [expr {[info exists ::env(ECO_WIRING_ROUND)] ? $::env(ECO_WIRING_ROUND) : 0}]
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set wired_report $::env(RESULTS_DIR)/6_eco_wired_drc.rpt
if {$round > 0} {
  if {![file exists $wired_report]} {
    error "eco_wiring: round $round has no report of the route that made 6_eco_wired, $wired_report"
  }
  set channel [open $wired_report]
  set count [regexp -all -line {^violation type: } [read $channel]]
  close $channel
  if {$count == 0} {
    puts "eco_wiring: round $round, the last route left no router marker"
    close [open $::env(RESULTS_DIR)/6_eco_wiring.clean w]
    exit
  }
  puts "eco_wiring: round $round, the last route left $count router markers"
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$round > 0} {
  load_design 6_eco_wired.odb 6_eco_wired.sdc
  remove_fillers
} else {
  load_design 6_eco_placed.odb 6_eco_placed.sdc
}
set block [ord::get_db_block]

# Read the markers of a router report, each as its type, nets and box
proc read_markers {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set markers {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[regexp {^(inst|obs|blk):} $source]} continue
        if {![regexp {^net:(.+)$} $source -> name]} {
          error "eco_wiring: cannot read the marker source $source in: $line"
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          error "eco_wiring: no net $name from the marker: $line"
        }
        lappend nets $net
      }
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $units)}]
      }
      lappend markers [dict create type $type nets $nets box $box layer $layer]
    }
  }
  close $report
  puts "eco_wiring: [llength $markers] markers in [file tail $file]"
  return $markers
}

# Clear the wires of the signal and clock nets in the markers
proc clear_marker_nets {markers} {
  set nets {}
  foreach marker $markers {
    foreach net [dict get $marker nets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_wiring: [dict size $nets] nets cleared"
}

# Whether a supply via stack is the only one on a rail that it stands on:
# a rail is a thin wire of the same net under the stack's footprint, and
# another stack is a small shape of the net on that rail, away from this one
proc lone_stack {supply stack small} {
  set sx0 1e18; set sy0 1e18; set sx1 -1e18; set sy1 -1e18
  foreach box $stack {
    set sx0 [expr {min($sx0, [$box xMin])}]
    set sy0 [expr {min($sy0, [$box yMin])}]
    set sx1 [expr {max($sx1, [$box xMax])}]
    set sy1 [expr {max($sy1, [$box yMax])}]
  }
  set rails {}
  set shapes {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      set w [expr {[$box xMax] - [$box xMin]}]
      set h [expr {[$box yMax] - [$box yMin]}]
      if {$w <= $small && $h <= $small} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$h <= $small && [$box xMin] <= $sx1 && [$box xMax] >= $sx0 \
          && [$box yMin] <= $sy1 && [$box yMax] >= $sy0} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set others 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} continue
      if {$x1 >= $sx0 - $small && $x0 <= $sx1 + $small} continue
      incr others
      break
    }
    if {!$others} {
      return 1
    }
  }
  return 0
}

# Take out the supply via stacks that a marker's signal wire meets
# In the read side's clock gate hub the gated clocks' root nets cross the
# strap pairs on M3 and M4 between the via stacks that join every strap to
# every rail, and a route there met a stack in every run (a short to VDD at
# 93.4, 15.4 um in carrier-route-6 and carrier-eco-5). The rail keeps its
# stacks on the straps 2.7 um away, so only the one crossing loses its
# stack. Straps, rails and their long via rows stay.
proc trim_supply_stacks {markers} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round(0.02 * $units)}]
  set small [expr {round(0.3 * $units)}]
  set trimmed 0
  foreach marker $markers {
    set supplies {}
    set signals 0
    foreach net [dict get $marker nets] {
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
      } else {
        incr signals
      }
    }
    if {[llength $supplies] != 1 || $signals == 0} continue
    lassign [dict get $marker box] x0 y0 x1 y1
    set stack {}
    foreach swire [[lindex $supplies 0] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] - [$box xMin] > $small || [$box yMax] - [$box yMin] > $small} continue
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach} continue
        if {[$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        lappend stack $box
      }
    }
    if {[llength $stack] == 0} continue
    if {[lone_stack [lindex $supplies 0] $stack $small]} {
      puts [format "eco_wiring: %s via stack kept at %.3f %.3f um, the only one on its rail (%s on %s)" \
        [[lindex $supplies 0] getName] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
        [dict get $marker type] [dict get $marker layer]]
      continue
    }
    foreach box $stack {
      odb::dbSBox_destroy $box
    }
    incr trimmed
    puts [format "eco_wiring: %s via stack of %d shapes taken out at %.3f %.3f um (%s on %s)" \
      [[lindex $supplies 0] getName] [llength $stack] [expr {$x0 / double($units)}] \
      [expr {$y0 / double($units)}] [dict get $marker type] [dict get $marker layer]]
  }
  return $trimmed
}

# Clear the nets that the top's route (or in a later round the last
# rewiring) left in a violation, and the supply stacks that they met
if {$round > 0} {
  set route_markers [read_markers $wired_report]
} else {
  set route_markers [read_markers $::env(RESULTS_DIR)/5_route_drc.rpt]
}
clear_marker_nets $route_markers
trim_supply_stacks $route_markers

# Clear the nets of the cells that an earlier session's route stopped at.
# A later round notes its own stops apart, and clears the first rewiring's
# too: a route on the finished partition stopped on the same pin (the SE
# pin of pkt_data_q[257]) as the partition's ECO had (probe on the layout
# of run rebuild-2), so such a pin stops a later route again.
set access_file $::env(RESULTS_DIR)/[expr {$round > 0 ? "6_eco_clean_access.txt" : "6_eco_access.txt"}]
set access_cells {}
foreach file [lsort -unique [list $::env(RESULTS_DIR)/6_eco_access.txt $access_file]] {
  if {[file exists $file]} {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne "" && $name ni $access_cells} {
        lappend access_cells $name
      }
    }
    close $channel
  }
}
foreach name $access_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_wiring: no instance $name among the noted cells"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_wiring: $name had no pin access in an earlier session, its $cleared nets cleared"
}

# Take the clock rule off the nets that carry it before the route. Their
# wires keep the rule's spacing as routed, but the router, checking the
# loaded layout, marks about 500 M1 and M2 spacing markers between the read
# side's gated clock roots and the rails, which sign-off does not flag and
# which the router's repair passes never clear: with only the ECO's 13
# nets open, 634 markers were left after seven iterations, 543 of them M1
# and M2 spacing (run carrier-eco-8, stopped). Routing four cleared nets
# on the layout of carrier-eco-10, the first iteration left 337 markers
# with the rule kept (279 M1 and M2 spacing) and 59 without it (2), run
# carrier-fix-1. The nets that the ECO clears are signal nets or leaf
# clock nets, which the rule does not cover.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "eco_wiring: clock rule taken off $ruled nets"

# Route the open nets for eleven iterations, so that the route always ends
# with a layout. The router can stop on a pin of an untouched cell that has
# no access point left beside a new cell (DRT-1231): the cell is then noted
# for the next session, and this one stops.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_wiring: no instance $name from: $message"
  }
  if {[$inst getName] in $access_cells} {
    error "eco_wiring: route stopped again at [$inst getName], whose nets this session had cleared"
  }
  set channel [open $access_file a]
  puts $channel [$inst getName]
  close $channel
  close [open $::env(RESULTS_DIR)/6_eco_wiring.retry w]
  error "eco_wiring: route stopped at [$inst getName] without pin access; noted for the next session"
}

# Take out the stacks that the route's last markers meet
set markers [read_markers $report]
set trimmed [trim_supply_stacks $markers]
puts "eco_wiring: round $round, [llength $markers] router markers left, $trimmed of them at a supply stack now taken out"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $report $::env(RESULTS_DIR)/6_1_fill_drc.rpt

# Report the port nets whose wires the router changed
set wires [open $::env(RESULTS_DIR)/6_eco_port_wires.txt]
set changed {}
foreach line [split [string trim [read $wires]] \n] {
  lassign $line name entries
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_wiring: no port net $name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire length] != $entries} {
    lappend changed $name
  }
}
close $wires
puts "eco_wiring: [llength $changed] port nets routed again: [lrange $changed 0 19]"
