# Final report set-up

# Connect the supplies of the scan control trees. The trees are held
# don't-touch from placement on, and global_connect skips a don't-touch
# cell, so the hold is lifted for the connection only.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "pre_final: supplies connected on [llength $held] don't-touch cells"

# Stop on any supply pin left off its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "pre_final: [llength $open] supply pins on no net: [lrange $open 0 4]"
}
