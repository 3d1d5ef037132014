# Top-level power grid

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the power-only layers the kit's tracks, which pdngen snaps straps to
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Centre the M5 strap pairs on the core, so that the narrow west and east
# margins each get a pair for their rails
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set pair 0.312
set pitch 5.4
set offset [expr {($core_width - $pair - floor(($core_width - $pair) / $pitch) * $pitch) / 2}]
set offset [expr {round($offset / 0.024) * 0.024}]

# Find the height at which each row of partitions takes its current. The
# sign-off solver joins a partition's whole current to the middle of each
# of its supply pins, and every pin is a full-height M5 strap, so the
# current of a row enters its straps along one line.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $centres]} {
    error "pdn: [$inst getName] has no supply pins"
  }
  set centre [expr {[lindex [$inst getLocation] 1] + [tcl::mathop::+ {*}$centres] / [llength $centres]}]
  dict set rows $centre 1
}
set rows [lsort -integer [dict keys $rows]]
if {[llength $rows] != 2} {
  error "pdn: expected two rows of partitions, found [llength $rows]"
}
set ::partition_lines [lmap row $rows {ord::dbu_to_microns $row}]
lassign $::partition_lines south_line north_line

# Lay the M8 strap pairs at a pitch that divides the distance between the
# two lines, near 8 um, with a VDD and a VSS strap straddling each line.
# Straps under 1 um wide need 0.5 um between them on a long run, wider
# ones 1 um, so narrow straps keep the pair closest to the line.
set m8_width 0.96
set m8_spacing 0.5
set m8_pitch [expr {($north_line - $south_line) / round(($north_line - $south_line) / 8.0)}]
set m8_offset [expr {$south_line - $core_y0 - ($m8_spacing + $m8_width) / 2}]
set m8_offset [expr {$m8_offset - floor($m8_offset / $m8_pitch) * $m8_pitch}]
puts [format "pdn: partition current lines at %.3f and %.3f um, M8 pairs every %.3f um, first strap centred at %.3f" \
  $south_line $north_line $m8_pitch [expr {$core_y0 + $m8_offset}]]

# Rails of the strip, channels and margins, M5 straps over them, and the M8
# and M9 mesh over everything, whose M9 straps are the supply pins. The M5
# straps stop at the partitions, whose M1 to M5 are their own.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.4 -spacing 1.6 -pitch 8 -offset 2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stack M5 up to M8 with two cuts a layer in the channels, so that each
# stack blocks only a few of the top's M6 and M7 tracks. Cuts above M6 get
# a wider pitch than pdngen's default, which breaks the kit's via spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach each partition's M5 straps from M8 at every crossing with a via
# array of at most eight rows. An array the width of the 0.96 um M8 strap
# gave every M6 pad that height, over the kit's maximum M6 width of
# 0.64 um (1,891 M6.W.2 markers on 415 of the die's 2,072 windows in the
# sign-off of run top-route-5); eight rows at the 0.078 um pitch span
# 0.578 um.
define_pdn_grid -name partition -macro -cells dlfb_carrier -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
