# Partition insertion delay

# Return the partition's internal insertion delay in ps from the clock tree
# paths of its clk pin in one timing view, the mean of the minimum and
# maximum paths, or 0 for a view that has none
proc internal_insertion {library} {
  set channel [open $library r]
  set text [read $channel]
  close $channel
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "internal_insertion: no clk pin in $library"
  }
  set depth 0
  for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    set character [string index $text $end]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set means {}
  set pattern {timing_type : (?:min|max)_clock_tree_path;[^\}]*(?:\{[^\}]*\}[^\}]*)*\}}
  foreach group [regexp -all -inline $pattern [string range $text $start $end]] {
    set values {}
    foreach {match list} [regexp -all -inline {values\(([^)]*)\)} $group] {
      lappend values {*}[regexp -all -inline {[-0-9.eE+]+} $list]
    }
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  if {![llength $means]} {
    return 0.0
  }
  return [expr {$scale * [tcl::mathop::+ {*}$means] / [llength $means]}]
}
