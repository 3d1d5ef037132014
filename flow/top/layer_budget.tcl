# Layer budget of the top

# Read the stage's database, then the track budget's procedures
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(BUDGET_STAGE).odb
source $::env(PROJECT_ROOT)/flow/top/track_budget.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set utilization $::env(TOP_BUDGET_UTILIZATION)

# Keep global route's reserves (pre_grt.tcl). Over a partition the router
# halves M6, as the layer above the partition's M5 obstruction.
set partition_reserve [budget_reserve channel]
dict set partition_reserve M6 0.5

# Collect the supply shapes per layer, vias as their metal enclosures
set shapes [dict create]
foreach name {M2 M3 M4 M5 M6 M7} {
  dict set shapes $name {}
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set name [[$part getTechLayer] getName]
          if {[dict exists $shapes $name]} {
            dict lappend shapes $name [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[dict exists $shapes [[$box getTechLayer] getName]]} {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Return the free tracks of the layers in a region, each less its reserve
proc layer_tracks {region layers reserve} {
  set total 0
  set detail {}
  foreach name $layers {
    set free [budget_free_tracks [[ord::get_db_tech] findLayer $name] $region $::shapes]
    set free [expr {int($free * (1.0 - [dict get $reserve $name]))}]
    incr total $free
    lappend detail "$name $free"
  }
  return [list $total [join $detail ", "]]
}

proc layer_row {label direction demand tracks detail} {
  puts [format "layer_budget: %-44s %-8s %6d  %-32s %7d %5.0f%%" $label $direction $demand \
    $detail $tracks [expr {100.0 * $demand / max($tracks, 1)}]]
}

# Find the rows and columns from the partitions
set die [$block getDieArea]
set width [$die xMax]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^u_carrier([0-9]+)$} [$inst getName] -> carrier
  dict set partitions $carrier $inst
}
set south_y1 [[[dict get $partitions 1] getBBox] yMax]
set north_y0 [[[dict get $partitions 0] getBBox] yMin]
set north_y1 [[[dict get $partitions 0] getBBox] yMax]
set channel_height [expr {$north_y0 - $south_y1}]

puts [format "layer_budget: %-44s %-8s %6s  %-32s %7s %6s" region runs nets "free tracks per layer" tracks use]

# Count the routes on the floorplan, before the placement's buffers split
# the nets, and the strip's own wiring on the placement
set statuses {}
foreach inst [$block getInsts] {
  dict incr statuses [$inst getPlacementStatus]
}
set placed [expr {![dict exists $statuses NONE]}]

if {!$placed} {
  set counts [budget_nets]

  # The pass-through: what the mid channel holds at the budget's
  # utilization, and the rest on M6 over the edges of the partitions beside
  # it, within two channel heights of each edge
  set demand [expr {[dict get $counts passthrough] + [dict get $counts passthrough_other]}]
  lassign [layer_tracks [list 0 $south_y1 $width $north_y0] {M2 M4 M6} [budget_reserve channel]] tracks detail
  set inside [expr {min($demand, int($utilization * $tracks))}]
  set beyond [expr {$demand - $inside}]
  layer_row "mid channel, pass-through" across $inside $tracks $detail
  foreach column {0 1 2 3} {
    set south_box [[dict get $partitions [expr {2 * $column + 1}]] getBBox]
    set x0 [$south_box xMin]
    set x1 [$south_box xMax]
    set band [expr {2 * $channel_height}]
    lassign [layer_tracks [list $x0 [expr {$south_y1 - $band}] $x1 $south_y1] M6 $partition_reserve] south_tracks
    lassign [layer_tracks [list $x0 $north_y0 $x1 [expr {$north_y0 + $band}]] M6 $partition_reserve] north_tracks
    layer_row "edges beside the mid channel, column $column" across $beyond [expr {$south_tracks + $north_tracks}] \
      "M6 $south_tracks south, $north_tracks north"
  }

  # The south row's links cross the north-row partition on M7 straight
  # above their pins and change from M7 to the M5 pins in the two rows of
  # routing cells above them. Count the pins in the busiest routing cell
  # of each column against the M7 tracks over the north-row partition in
  # that cell's column, and against the M6 tracks of the two cells.
  set grid [$block getGCellGrid]
  set cell [expr {$grid ne "NULL" ? [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] : [ord::microns_to_dbu 0.57]}]
  set drop_y1 [expr {$south_y1 + 2 * $cell}]
  foreach column {0 1 2 3} {
    set inst [dict get $partitions [expr {2 * $column + 1}]]
    set per_cell {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {[$box yMax] < $south_y1} continue
      dict incr per_cell [expr {[$box xMin] / $cell}]
    }
    lassign [lsort -integer -stride 2 -index 1 -decreasing $per_cell] slice busiest
    set slice_x [expr {$slice * $cell}]
    lassign [layer_tracks [list $slice_x $north_y0 [expr {$slice_x + $cell}] $north_y1] M7 [budget_reserve channel]] crossing
    layer_row "north-row crossing, busiest cell, column $column" down $busiest $crossing "M7 $crossing"
    lassign [layer_tracks [list $slice_x $south_y1 [expr {$slice_x + $cell}] $drop_y1] M6 [budget_reserve channel]] free
    layer_row "layer changes, busiest cell, column $column" down $busiest $free "M6 $free"
  }
}

# The strip's own nets, those with every pin in the strip or on the north
# edge, at their busiest cut between x = 0 and the east edge, on 10 um
# steps. Needs the placement.
set strip_y0 $north_y1
set step [ord::microns_to_dbu 10.0]
set cuts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set inside 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      set inside 0
      break
    }
    lassign [$inst getLocation] x y
    if {$y < $strip_y0} {
      set inside 0
      break
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    if {[budget_port_edge [$bterm getName]] ne "north"} {
      set inside 0
      break
    }
    lassign [$bterm getFirstPinLocation] ok x y
    lappend xs $x
  }
  if {!$inside || [llength $xs] < 2} continue
  for {set cut [expr {[tcl::mathfunc::min {*}$xs] / $step + 1}]} {$cut * $step < [tcl::mathfunc::max {*}$xs]} {incr cut} {
    dict incr cuts $cut
  }
}
if {$placed} {
  set busiest [lindex [lsort -integer -stride 2 -index 1 -decreasing $cuts] 0]
  set strip_region [list 0 $strip_y0 $width [$die yMax]]
  lassign [layer_tracks $strip_region {M2 M4 M6} [budget_reserve strip]] tracks detail
  layer_row [format "strip, own nets at x = %.0f um" [ord::dbu_to_microns [expr {$busiest * $step}]]] across \
    [dict get $cuts $busiest] $tracks $detail
}
