# Design checks

# A constraint that matches nothing stops the SDC itself, so it is not checked here.

set block [ord::get_db_block]
set failures {}

# Connect the supplies of cells that this stage added
global_connect

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
  lappend failures "constraints: [llength [split $report \n]] lines from check_setup"
}

# Check that every macro is placed, on the grid, inside the core and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend macros $name $box
}

# Check that every supply pin is on a supply net of its kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Check that the grid reaches every pin, the cells' too once they sit in rows
set row_ys {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_ys $row_y [list $row_x [[$row getSite] getWidth]]
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {![$inst isPlaced] || ![dict exists $row_ys $y]} {
    set legal 0
    break
  }
  lassign [dict get $row_ys $y] row_x site_width
  if {($x - $row_x) % $site_width} {
    set legal 0
    break
  }
}
set options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {![check_power_grid -net $net {*}$options]} {
    lappend failures "supply $net is not in one piece"
  }
}

# Report the result
if {[llength $failures]} {
  foreach failure $failures {
    puts "check_design: $failure"
  }
  error "check_design: [llength $failures] failures"
}
puts "check_design: [expr {[llength $macros] / 2}] macros, supplies and constraints clean\
  [expr {$legal ? {with every cell on the grid} : {before legal placement}}]"
