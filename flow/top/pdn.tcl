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
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set pair 0.312
set pitch 5.4
set offset [expr {($core_width - $pair - floor(($core_width - $pair) / $pitch) * $pitch) / 2}]
set offset [expr {round($offset / 0.024) * 0.024}]

# Rails of the strip, channels and margins, M5 straps over them, and the M8
# and M9 mesh over everything, whose M9 straps are the supply pins. The M5
# straps stop at the partitions, whose M1 to M5 are their own.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8 -offset 2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8 -offset 2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stack M5 up to M8 with two cuts a layer, so that each stack blocks only a
# few of the top's M6 and M7 tracks. Cuts above M6 get a wider pitch than
# pdngen's default, which breaks the kit's via spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach each partition's M5 straps from M8 at every crossing
define_pdn_grid -name partition -macro -cells dlfb_carrier -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2 -max_columns 2
