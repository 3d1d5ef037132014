# Port flops at their pins

source $::env(PROJECT_ROOT)/flow/carrier/port_flops.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y_mid [expr {([$core yMin] + [$core yMax]) / 2}]

# Pair each registered port with its flop and the pin's x
set flops {north {} south {}}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk scan_en test_mode}} continue
  set flop [port_flop [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}] 2]
  if {$flop eq "" || [dict exists $seen [$flop getName]]} continue
  dict set seen [$flop getName] 1
  set box [$bterm getBBox]
  set side [expr {[$box yMin] > $core_y_mid ? "north" : "south"}]
  dict lappend flops $side [list [expr {([$box xMin] + [$box xMax]) / 2}] $flop]
}

# Take the sixteen rows next to each edge, with the fixed cells in each
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set edge_rows [dict create south [lrange $rows 0 15] north [lreverse [lrange $rows end-15 end]]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row [concat [dict get $edge_rows south] [dict get $edge_rows north]] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend blocked [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

# Pack each side's flops into those rows, each as close to its pin as the
# flops before it allow, counting distance in x and y. The western half
# is packed from the west end eastward and the eastern half from the east
# end westward, so that a crowd of pins near a corner is not pushed off
# the row. The flops stay fixed during global placement, so that the
# logic behind them is placed around them, and are released for
# legalization afterwards.
set ::placed_port_flops {}
set core_x_mid [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {north south} {
  set west_fill {}
  set east_fill {}
  set edge_y [[lindex [dict get $edge_rows $side] 0] getBBox]
  set edge_y [expr {$side eq "north" ? [$edge_y yMax] : [$edge_y yMin]}]
  foreach row [dict get $edge_rows $side] {
    dict set west_fill [$row getName] [[$row getBBox] xMin]
    dict set east_fill [$row getName] [[$row getBBox] xMax]
  }
  set pairs [lsort -integer -index 0 [dict get $flops $side]]
  set west {}
  set east {}
  foreach pair $pairs {
    if {[lindex $pair 0] < $core_x_mid} {
      lappend west $pair
    } else {
      set east [linsert $east 0 $pair]
    }
  }
  foreach direction {east west} pair_list [list $west $east] {
    foreach pair $pair_list {
      lassign $pair pin_x flop
      set width [[$flop getMaster] getWidth]
      set wanted [expr {$pin_x - $width / 2}]
      set best ""
      foreach row [dict get $edge_rows $side] {
        set row_box [$row getBBox]
        set x0 [$row_box xMin]
        set spans {}
        if {[dict exists $blocked [$row getName]]} {
          set spans [lsort -integer -index 0 [dict get $blocked [$row getName]]]
        }
        if {$direction eq "east"} {
          set x [expr {max($wanted, [dict get $west_fill [$row getName]])}]
          set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
          foreach span $spans {
            lassign $span b0 b1
            if {$x < $b1 && $x + $width > $b0} {
              set x [expr {$x0 + (($b1 - $x0 + $site_width - 1) / $site_width) * $site_width}]
            }
          }
          if {$x + $width > [dict get $east_fill [$row getName]]} continue
        } else {
          set x [expr {min($wanted, [dict get $east_fill [$row getName]] - $width)}]
          set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
          foreach span [lreverse $spans] {
            lassign $span b0 b1
            if {$x < $b1 && $x + $width > $b0} {
              set x [expr {$x0 + (($b0 - $width - $x0) / $site_width) * $site_width}]
            }
          }
          if {$x < [dict get $west_fill [$row getName]]} continue
        }
        set cost [expr {abs($x - $wanted) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $edge_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      if {$best eq ""} {
        error "pre_global_place: no room for [$flop getName] next to the $side edge"
      }
      lassign $best cost row x
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      if {$direction eq "east"} {
        dict set west_fill [$row getName] [expr {$x + $width}]
      } else {
        dict set east_fill [$row getName] $x
      }
      lappend ::placed_port_flops $flop
    }
  }
  puts "pre_global_place: [llength $pairs] port flops at the $side edge"
}
