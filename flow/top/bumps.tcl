# Bump feed points

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)

# Collect each supply's M9 straps as x0 x1 y0 y1 in um
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {
        ord::dbu_to_microns $value
      }]
    }
  }
  if {![llength $straps($net)]} {
    error "bumps: $net has no M9 straps"
  }
}

# Lay out the VDD bumps on a square lattice of the bump pitch, centred on
# the die, and the VSS bumps in the middle of each lattice cell
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
set bumps(VDD) {}
set bumps(VSS) {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    lappend bumps(VDD) [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
    if {$i < $columns - 1 && $j < $rows - 1} {
      lappend bumps(VSS) [list [expr {$x0 + ($i + 0.5) * $pitch}] [expr {$y0 + ($j + 0.5) * $pitch}]]
    }
  }
}

# Feed each bump at four points along every strap of its net under its pad,
# because one point a bump concentrates the current in the thin M9
set sources $::env(RESULTS_DIR)/power_sources.toml
set channel [open $sources w]
puts $channel "# Top-level bump feed points: a $pad um pad every $pitch um for each supply, on its M9 straps"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps($net) {
    lassign $bump x y
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
      if {$strap_x1 < $x - $pad / 2 || $strap_x0 > $x + $pad / 2} continue
      foreach step {-0.375 -0.125 0.125 0.375} {
        set point_y [expr {$y + $step * $pad}]
        if {$point_y < $strap_y0 || $point_y > $strap_y1} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {($strap_x0 + $strap_x1) / 2}] $point_y]
        incr found
      }
    }
    if {!$found} {
      error [format "bumps: no %s strap under the bump at %.3f %.3f" $net $x $y]
    }
  }
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "bumps: %s %d bumps, %d feed points" $net [llength $bumps($net)] [llength $points]]
}
close $channel
puts "bumps: wrote $sources"

# Check the grid and the rest of the floorplan
source [file join [file dirname [info script]] .. common check_design.tcl]
