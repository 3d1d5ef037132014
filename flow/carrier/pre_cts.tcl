# Clock tree set-up

# Estimate clock wires on M5, where the tree is routed. The platform's
# average of 51 ohm/um is near three times M5's own.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder otherwise
# gives the SRAMs a macro tree of their own, balanced apart from the
# registers. The clock tree's finishing script hangs them on the register
# tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [$inst getName] [$net getName]
  $pin disconnect
}
puts "pre_cts: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins taken off the clock net"
