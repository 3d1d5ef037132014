# Partition ECO rewiring

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the signal nets named in a router marker report
proc marker_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    incr markers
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
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $report
  puts "eco_wiring: $markers markers in [file tail $file], [dict size $nets] nets in them"
  return [list $markers $nets]
}

# Clear the nets that the partition's route left in a violation
dict for {name net} [lindex [marker_nets $::env(RESULTS_DIR)/5_route_drc.rpt] 1] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the open nets for eleven iterations, so that the route always ends
# with a layout. Routing in rounds, with every net of a marker cleared after
# each round, converged no faster (carrier-eco-3: 4,283 markers after four
# iterations, then 16,167 and 6,616 in the next round). The markers sit in
# the cells packed along the north edge and in the read side's clock gate
# hub.
# The router can stop on a pin of an untouched cell that has no access
# point left beside a new cell (DRT-1231). The nets of that cell alone
# then lose their wires, and the route starts again, up to four times.
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output -> name]} {
    error $message
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_wiring: no instance $name from: $message"
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_wiring: route stopped at [$inst getName] without pin access, its $cleared nets cleared"
}
lassign [marker_nets $report] markers nets
puts "eco_wiring: $markers router markers left"

# Report the port nets that the router lengthened by more than 5 um
set lengths [open $::env(RESULTS_DIR)/6_eco_port_lengths.txt]
set longer 0
foreach line [split [string trim [read $lengths]] \n] {
  lassign $line name length
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set grown [expr {($routed - $length) / double($units)}]
  if {$grown > 5.0} {
    puts [format "eco_wiring: port net %s routed %.1f um longer" $name $grown]
    incr longer
  }
}
close $lengths
puts "eco_wiring: $longer port nets routed longer"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
