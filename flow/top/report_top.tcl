# Top-level stage report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Count the top's own cells and their area per unit, partitions, taps and
# fill left out
set cells {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top level)"}]
  if {$unit eq "u_passthru" && [llength $path] > 2} {
    set unit u_passthru/[lindex $path 1]
  }
  dict incr cells $unit
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] : 0.0}]
  dict set areas $unit [expr {[dict get $areas $unit] \
    + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "\nTop-level cells per unit, $::env(REPORT_STAGE)"
puts [format "  %-24s %7s %9s" unit cells "area um2"]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $cells] {
  puts [format "  %-24s %7d %9.1f" $unit $count [dict get $areas $unit]]
}
puts [format "  %-24s %7d %9.1f" total [tcl::mathop::+ {*}[dict values $cells]] \
  [tcl::mathop::+ {*}[dict values $areas]]]

# Return the row area in um2 that a box in dbu covers
proc row_area {x0 y0 x1 y1} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# Return the area in um2 of the standard cells centred in a box in dbu
proc cell_area_in {x0 y0 x1 y1} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# Utilization of the strip above the partitions and of each fence, taps
# counted as cells
set die [$block getDieArea]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
puts "\nUtilization (cells and taps over rows)"
set boxes [list strip [list [$die xMin] $partition_top [$die xMax] [$die yMax]]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes "fence [$region getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {name box} $boxes {
  set cells_area [cell_area_in {*}$box]
  set rows_area [row_area {*}$box]
  puts [format "  %-14s %9.1f of %9.1f um2  %5.1f%%" $name $cells_area $rows_area \
    [expr {100.0 * $cells_area / $rows_area}]]
}

puts "\nArea"
report_design_area

# Timing at the slow corner
puts "\nTiming, mode $::env(SIGNOFF_MODE)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 30 -format end
