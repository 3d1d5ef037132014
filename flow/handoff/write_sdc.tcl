# Mode constraints for hand-off

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
puts "handoff_sdc: $::env(HANDOFF_DESIGN) in the $mode mode"

# Read the slow corner alone and the layout handed off, with its extraction
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Leave test_mode free in the test modes. OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so the registers behind the
# gates would be untimed. Free, it also times the paths that test_mode at 1
# would remove, which only adds checks.
rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[get_full_name $object] eq "test_mode" && $value == 1} {
      puts "handoff_sdc: test_mode left free"
      continue
    }
    lappend kept $object
  }
  if {[llength $kept]} {
    handoff_set_case_analysis $value $kept
  }
}

# Read the project's constraints as sign-off reads them, after the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write them with every pattern and budget resolved, under a title
write_sdc -no_timestamp $out.body
set channel [open $out.body]
set body [read $channel]
close $channel
set channel [open $out w]
puts $channel "# $::env(HANDOFF_DESIGN), $mode mode"
puts $channel "# Written by write_sdc from $::env(HANDOFF_SDC) on [file tail [file dirname $::env(HANDOFF_DB)]]/[file tail $::env(HANDOFF_DB)],"
puts $channel "# the layout handed off. The port budgets count from the register nearest"
puts $channel "# the mean clock arrival at SS on that layout."
if {$mode ne "func"} {
  puts $channel "# test_mode has no case analysis, so that OpenSTA times the registers behind"
  puts $channel "# the clock gates, whose SE it drives."
}
puts -nonewline $channel $body
close $channel
file delete $out.body
puts "handoff_sdc: wrote $out"
