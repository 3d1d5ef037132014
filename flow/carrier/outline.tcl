# Partition outline

# Sum the areas of the synthesized netlist, with each flop counted as the
# scan flop that replaces it after floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take tap sizes and spacing from the platform
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [ord::dbu_to_microns [$tap getWidth]]
set row_height [ord::dbu_to_microns [$tap getHeight]]
set tap_distance 25.0
set utilization [expr {$::env(CARRIER_UTILIZATION) / 100.0}]
set aspect $::env(CARRIER_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)

if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  # Keep the frozen outline and report what it gives
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set core_width [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
} else {
  # Size the core for the utilization, with the taps of every row counted
  set tap_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_height [expr {$core_width * $aspect}]
    set rows [expr {int($core_height / $row_height)}]
    set taps_per_row [expr {int(ceil($core_width / $tap_distance)) + 2}]
    set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
  }

  # Snap the core to the site and M5 grids across and to row pairs upright
  set core_width [expr {ceil($core_width / 0.432) * 0.432}]
  set core_height [expr {ceil($core_height / 0.54) * 0.54}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}

set rows [expr {int($core_height / $row_height)}]
set taps_per_row [expr {int(ceil($core_width / $tap_distance)) + 2}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
set core_area [expr {$core_width * $core_height}]
puts [format "outline: cells %.1f um2 (flops as scan flops), taps %.1f um2, macros %.1f um2" \
  $cell_area $tap_area $macro_area]
puts [format "outline: die %s, core %s, %.1f%% utilization" $::env(DIE_AREA) $::env(CORE_AREA) \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
