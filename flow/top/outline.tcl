# Top-level outline

# Take the partition's size from its abstract
set master [[ord::get_db] findMaster dlfb_carrier]
if {$master eq "NULL"} {
  error "outline: no dlfb_carrier master, so the partition abstract is missing"
}
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# Snap across to the site and M5 grids, and upright to row pairs, so that
# the partitions' M5 pins meet the top's tracks and the rows stay aligned
set grid_x 0.432
set grid_y 0.54
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Lay out four columns and two rows with their channels and margins
set channel_x [snap $::env(TOP_CHANNEL) $grid_x]
set channel_y [snap $::env(TOP_CHANNEL) $grid_y]
set margin_x [snap $::env(TOP_MARGIN) $grid_x]
set margin_y [snap $::env(TOP_MARGIN) $grid_y]
set width [expr {2 * $margin_x + 4 * $partition_width + 3 * $channel_x}]
set height [expr {$margin_y + 2 * $partition_height + $channel_y + $::env(TOP_STRIP)}]

# Keep the 3:2 outline: the strip takes any extra height, the west and
# east margins any extra width
set aspect $::env(TOP_ASPECT_RATIO)
if {$height * $aspect > $width} {
  set extra [expr {ceil(($height * $aspect - $width) / 2 / $grid_x) * $grid_x}]
  set margin_x [expr {$margin_x + $extra}]
  set width [expr {$width + 2 * $extra}]
}
set minimum_height $height
set height [snap [expr {$width / $aspect}] $grid_y]
while {$height < $minimum_height} {
  set height [expr {$height + $grid_y}]
}
set strip [expr {$height - $margin_y - 2 * $partition_height - $channel_y}]

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: partition %.3f by %.3f um" $partition_width $partition_height]
puts [format "outline: channels %.3f across, %.3f upright; margins %.3f and %.3f; strip %.3f" \
  $channel_x $channel_y $margin_x $margin_y $strip]
puts [format "outline: die %.3f by %.3f um (%.0f um2), aspect %.3f" \
  $width $height [expr {$width * $height}] [expr {$width / $height}]]

# Compare with the planned outline
lassign $::env(TOP_PLANNED_DIE) planned_width planned_height
set channel_max $::env(TOP_CHANNEL_MAX)
if {$width > $planned_width || $height > $planned_height} {
  puts [format "outline: the planned %.0f by %.0f um die cannot hold eight partitions of %.3f by %.3f um\
    with channels of %.3f um (at most %.0f); it needs %.3f by %.3f um, %.1f%% more area" \
    $planned_width $planned_height $partition_width $partition_height $channel_x $channel_max \
    $width $height [expr {100.0 * ($width * $height / ($planned_width * $planned_height) - 1)}]]
}
if {$channel_x > $channel_max || $channel_y > $channel_max} {
  error "outline: channels of $channel_x and $channel_y um exceed $channel_max um"
}
