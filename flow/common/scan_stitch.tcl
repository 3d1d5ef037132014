# Scan chain stitching

# SCAN_CHAINS holds pairs of clock and chain count, and chains are numbered in
# that order from scan_in[i] to scan_out[i]. SDFH has only QN, so every link
# inverts.

set block [ord::get_db_block]

# Sort the scan flops by clock
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] has clocks {$clocks}, not one"
  }
  dict lappend flops_of [lindex $clocks 0] $inst
}
set expected [dict keys $flops_of]
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    error "scan_stitch: no scan flop on clock $clock"
  }
  set expected [lsearch -all -inline -not -exact $expected $clock]
}
if {[llength $expected]} {
  error "scan_stitch: SCAN_CHAINS leaves out the flops of $expected"
}

# Return the centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  # Cut the clock's flops into columns of equal count, west to east
  set located {}
  foreach inst [dict get $flops_of $clock] {
    lappend located [list $inst {*}[scan_centre $inst] [lindex [scan_centre $inst] 1]]
  }

  # Once the tree is built, place each flop at the centre of its clock
  # leaf, so that a chain takes a leaf's flops in one run and crosses
  # between leaves, where the clock skews, only once a leaf
  if {[info exists ::scan_by_leaf] && $::scan_by_leaf} {
    set leaf_sum {}
    foreach entry $located {
      lassign $entry inst x y
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict set leaf_of [$inst getName] $leaf
      if {![dict exists $leaf_sum $leaf]} {
        dict set leaf_sum $leaf {0.0 0.0 0}
      }
      lassign [dict get $leaf_sum $leaf] sum_x sum_y leaf_flops
      dict set leaf_sum $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr leaf_flops]]
    }
    set located [lmap entry $located {
      lassign $entry inst x y own_y
      lassign [dict get $leaf_sum [dict get $leaf_of [$inst getName]]] sum_x sum_y leaf_flops
      list $inst [expr {$sum_x / $leaf_flops}] [expr {$sum_y / $leaf_flops}] $own_y
    }]
    puts "scan_stitch: [dict size $leaf_sum] clock leaves on $clock"
  }
  set located [lsort -real -index 1 $located]
  set total [llength $located]

  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last [expr {($column + 1) * $total / $count - 1}]
    set members [lrange $located $first $last]

    # Run south along the column's west half and back north along its east half
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 2 [lsort -real -decreasing -index 3 [lrange $members 0 [expr {$half - 1}]]]] \
      [lsort -real -increasing -index 2 [lsort -real -increasing -index 3 [lrange $members $half end]]]]
    set order [lmap entry $order {lindex $entry 0}]

    # Move a synchronizer's first stage off the end of the chain
    if {[regexp {(^|/)stage1\W} "[[lindex $order end] getName] "]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Link scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$scan_in getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$previous getITerms] {$iterm getInst}] ""]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set previous [[[lindex $loads 0] findITerm Y] getNet]
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # Trace scan_out back through buffers to the tie cell that holds it low,
    # or to the last flop of a chain stitched before
    set feeders {}
    set net [$scan_out getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "scan_stitch: scan_out\[$chain\] has no driver to replace"
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} break
      lappend feeders $driver $net
      if {[string match TIE* $master]} break
      if {![string match BUF* $master]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName] ($master), not a constant"
      }
      set net [[$driver findITerm A] getNet]
    }

    # Hand scan_out over to the last flop, and remove the feeders nothing else
    # reads. A chain stitched before keeps its port buffer.
    if {[string match SDFH* $master] && [llength $feeders]} {
      [[lindex $feeders end-1] findITerm A] connect $previous
      set feeders {}
    } else {
      $scan_out connect $previous
    }
    foreach {feeder net} $feeders {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} break
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $net
    }
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
