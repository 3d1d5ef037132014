# Stage report

# Read the stage named by REPORT_STAGE, in the mode named by SIGNOFF_MODE

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires once the cells are placed
if {![string match 1_* $::env(REPORT_STAGE)]} {
  estimate_parasitics -placement
}

# Count logic cells per module and per threshold flavour
set block [ord::get_db_block]
set modules {}
set flavours {}
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  set path [split [$inst getName] /]
  dict incr modules [expr {[llength $path] > 1 ? [lindex $path 0] : "(partition)"}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours macro
  }
}
set total [tcl::mathop::+ {*}[dict values $modules]]
puts "\nCells per module, $::env(REPORT_STAGE) ($physical taps and fill left out)"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
  puts [format "  %-24s %7d" $module $count]
}
puts [format "  %-24s %7d" total $total]

puts "\nThreshold mix"
foreach flavour {L R SL macro} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts [format "  %-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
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
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
