# Global placement finishing

source $::env(PROJECT_ROOT)/flow/common/check_design.tcl

# Release the port flops for legalization
foreach flop $::placed_port_flops {
  $flop setPlacementStatus PLACED
}
puts "post_global_place: [llength $::placed_port_flops] port flops released"

# Move each port buffer next to its pin and into the band of its edge.
# The buffers are made after the bands are filled, so they belong to no
# group, and global placement keeps such cells out of the bands, which
# left them in the gap between the SRAM rows, 80 um from their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {north 0 south 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
  set pin [$bterm getBBox]
  set side [expr {[$pin yMin] > ([$core yMin] + [$core yMax]) / 2 ? "north" : "south"}]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {$side eq "north" ? [$core yMax] - 2 * $row_height : [$core yMin] + $row_height}]
  $buffer setLocation $x $y
  [$block findGroup ${side}_band] addInst $buffer
  dict incr moved $side
}
puts "post_global_place: port buffers moved to their pins, [dict get $moved north] north and [dict get $moved south] south"

# Stitch the chains again in the new flop order, so that no port flop
# drives a scan link back to its old place
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
