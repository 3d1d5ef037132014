# Carrier partition abstract

set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set out $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
puts "abstract: $name from $source.odb, corner $corner"

# Read one corner's libraries only, the SRAM's typical view included,
# because with several corners loaded every view takes the slow corner's
# clock-to-output
set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
  error "abstract: unknown corner $corner"
}
foreach library [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# Read the constraints in the flow's mode, which leaves scan_en and
# test_mode free, so that the shift paths through scan_in get arcs too.
# The driving cells are skipped, because write_timing_model would count
# the clock port's driver into every arc.
set stage [scan $source %d]
set ::SIGNOFF_MODE flow
set ::clock_tree_built [expr {$stage >= 4}]
rename set_driving_cell ""
proc set_driving_cell {args} {
  puts "abstract: set_driving_cell skipped"
}
read_sdc $::env(SDC_FILE)

# Take routed parasitics where they exist, else estimate them from placement
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set spef $::env(RESULTS_DIR)/$source.spef
if {$stage >= 5 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Count the clock tree into the arcs, but not a source latency
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view
file mkdir $out
set lib $out/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib

# Before the tree is built, remove the clock tree paths. The installed
# write_timing_model gives an ideal clock the wire delay of the unbuffered
# clock net as its tree path, and the top would take that out of arcs that
# were found with ideal clocks.
if {$stage < 4} {
  set channel [open $lib r]
  set text [read $channel]
  close $channel
  set pattern {\n *timing\(\) \{\n[^{}]*timing_type : (min|max)_clock_tree_path;\n(?:[^{}]*\{[^{}]*\})*[^{}]*\}}
  set removed [regsub -all $pattern $text "" text]
  set channel [open $lib w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: removed $removed clock tree paths of the ideal clock"
}
puts "abstract: wrote $lib"

# Write the physical view once, from the slow session
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set lef $out/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef.raw

  # Replace the obstructions by the whole outline on M1 to M5, which the
  # partition owns, and drop the implant layers that the bloat also lists
  set channel [open $lef.raw r]
  set text [read $channel]
  close $channel
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstruction "    LAYER $layer ;\n"
    append obstruction [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
  }
  append obstruction "  END\nEND $name\n"
  if {![regsub "  OBS\n.*?\n  END\nEND $name\n" $text $obstruction text]} {
    error "abstract: no obstruction section in $lef.raw"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $lef.raw

  # Check the pins against the database: every port, and the supplies on M5 only
  set ports 0
  foreach bterm [$block getBTerms] {
    incr ports
    if {![regexp "\n  PIN [string map {[ \\[ ] \\]} [$bterm getName]]\n" $text]} {
      error "abstract: port [$bterm getName] is missing from $lef"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n.*?\n  END $supply\n" $text pin]} {
      error "abstract: no $supply pin in $lef"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \w+} $pin]]
    if {$layers ne {{LAYER M5}}} {
      error "abstract: $supply is on [join $layers {, }], not on M5 alone"
    }
  }
  puts [format "abstract: wrote %s, %.3f by %.3f um, %d pins, obstructions on M1 to M5" \
    $lef $width $height $ports]
}
