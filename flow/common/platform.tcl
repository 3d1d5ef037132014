# Technology set-up

# Every setting here narrows what the installed kit allows, and none widens it.

lassign $argv kit out
if {$kit eq "" || $out eq ""} {
  puts stderr "usage: tclsh platform.tcl KIT_DIR OUT_DIR"
  exit 2
}
set kit [file normalize $kit]
set out [file normalize $out]
puts "platform: $kit -> $out"

file delete -force $out
file mkdir $out/lists

# Link the kit's views
foreach entry {lib lef gds verilog yoSys KLayout drc openRoad rcx_patterns.rules
    fastroute.tcl liberty_suppressions.tcl} {
  if {![file exists $kit/$entry]} {
    puts stderr "platform: $kit/$entry is missing"
    exit 1
  }
  file link -symbolic $out/$entry $kit/$entry
}

# Take the layer RC table fitted on the routed partition in place of the
# kit's, whose M2 resistance is 45% above extraction
file copy [file join [file dirname [file normalize [info script]]] layer_rc.tcl] $out/setRC.tcl

# Threshold flavours, first one for flops, clock buffers, ties, taps and fill
set flavours {LVT RVT SLVT}
set primary [string map {VT ""} [lindex $flavours 0]]

# Read cell names of each flavour from the slow libraries
proc read_lines {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [split $data "\n"]
}

foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  set cells {}
  foreach path [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
    if {[string match *FAKE* $path]} continue
    foreach line [read_lines $path] {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        lappend cells $cell
      }
    }
  }
  set cells [lsort -unique $cells]
  if {![llength $cells]} {
    puts stderr "platform: no $flavour cells found"
    exit 1
  }
  set channel [open $out/lists/vt_[string tolower $flavour].txt w]
  puts $channel [join $cells "\n"]
  close $channel
  set all_cells($tag) $cells
  puts "platform: $flavour [llength $cells] cells"
}

# Check each named cell against the primary flavour's LEF
set macros {}
foreach line [read_lines [lindex [glob $kit/lef/asap7sc7p5t_28_${primary}_1x_*.lef] 0]] {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    lappend macros $name
  }
}

proc cell {base} {
  global primary macros
  set name ${base}_ASAP7_75t_$primary
  if {$name ni $macros} {
    puts stderr "platform: $name is not in the kit"
    exit 1
  }
  return $name
}

# Write one list a line
proc write_list {name items} {
  global out
  set channel [open $out/lists/$name.txt w]
  puts $channel [join $items "\n"]
  close $channel
  puts "platform: $name [llength $items] entries"
}

# Keep the kit's bars
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar scan flops and clock gates, which come only from the scan swap and the wrapper
lappend dont_use SDF* ICG*

# Bar DFFHQx4, which has no scan twin
lappend dont_use DFFHQx4_*

# Bar flops and latches that no scan flop replaces
lappend dont_use DFFLQ* DFFASRHQN* DHL* DLL*
write_list dont_use $dont_use

# Write the cell lists of the flow
write_list clock_buffers [list [cell BUFx4] [cell BUFx6f] [cell BUFx8] [cell BUFx12]]
write_list hold_buffers [list [cell HB1xp67] [cell HB2xp67] [cell HB3xp67] [cell HB4xp67] [cell BUFx2]]
write_list tie [list "[cell TIEHIx1] H" "[cell TIELOx1] L"]
write_list tap [list [cell TAPCELL]]
# Give fill of every flavour, because the filler placement fills each gap
# with cells of its neighbours' threshold implant
set fill {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  set flavour_macros {}
  foreach line [read_lines [lindex [glob $kit/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      lappend flavour_macros $name
    }
  }
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    set name ${base}_ASAP7_75t_$tag
    if {$name ni $flavour_macros} {
      puts stderr "platform: $name is not in the kit"
      exit 1
    }
    lappend fill $name
  }
}
write_list fill $fill
write_list scan_flops [list [cell SDFHx1] [cell SDFHx2] [cell SDFHx3] [cell SDFHx4]]

# Keep the kit's tracks up to each level's top routing layer
set levels {
  carrier {M2 M5 M4 M5 {M1 M2 M3 M4 M5}}
  top     {M2 M7 M4 M5 {M1 M2 M3 M4 M5 M6 M7}}
}
set track_lines [read_lines $kit/openRoad/make_tracks.tcl]
foreach {level settings} $levels {
  lassign $settings min_layer max_layer min_clock_layer pin_layer layers
  set channel [open $out/make_tracks_$level.tcl w]
  puts $channel "# Routing tracks of the $level level"
  foreach line $track_lines {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $layers} {
      puts $channel [string trim $line]
    }
  }
  close $channel

  set channel [open $out/$level.mk w]
  puts $channel "# Routing layers of the $level level"
  puts $channel "export MIN_ROUTING_LAYER = $min_layer"
  puts $channel "export MAX_ROUTING_LAYER = $max_layer"
  puts $channel "export MIN_CLK_ROUTING_LAYER = $min_clock_layer"
  puts $channel "export IO_PLACER_H = M4"
  puts $channel "export IO_PLACER_V = $pin_layer"
  puts $channel "export MAKE_TRACKS = \$(PLATFORM_DIR)/make_tracks_$level.tcl"
  close $channel
  puts "platform: $level routes $min_layer to $max_layer"
}

# Write the on-chip variation that every stage applies after its SDC, because
# the flow's write_sdc leaves derates out of the stage SDC files. The figures
# are those of the project's SDC: 5% on cells and nets, and 10% on macros
# whose Liberty is a typical view only.
set channel [open $out/derate.tcl w]
puts $channel "# On-chip variation of every stage"
puts $channel "set_timing_derate -early -cell_delay 0.95"
puts $channel "set_timing_derate -late -cell_delay 1.05"
puts $channel "set_timing_derate -early -net_delay 0.95"
puts $channel "set_timing_derate -late -net_delay 1.05"
puts $channel "set typical_only \[get_lib_cells -quiet */fakeram*\]"
puts $channel "if {\[llength \$typical_only\]} {"
puts $channel "  set_timing_derate -early -cell_delay 0.90 \$typical_only"
puts $channel "  set_timing_derate -late -cell_delay 1.10 \$typical_only"
puts $channel "}"
close $channel

# Write the platform's make settings
set channel [open $out/config.mk w]
puts $channel "# ASAP7 platform of the project, built from $kit"
puts $channel ""
puts $channel "export ASAP7_USE_VT = $flavours"
puts $channel "include $kit/config.mk"
puts $channel ""
puts $channel "# Narrowed lists"
puts $channel "export DONT_USE_CELLS = \$(strip \$(file < \$(PLATFORM_DIR)/lists/dont_use.txt))"
puts $channel "export CTS_BUF_LIST = \$(strip \$(file < \$(PLATFORM_DIR)/lists/clock_buffers.txt))"
puts $channel "export HOLD_BUF_CELL = [cell BUFx2]"
puts $channel "export TIEHI_CELL_AND_PORT = [cell TIEHIx1] H"
puts $channel "export TIELO_CELL_AND_PORT = [cell TIELOx1] L"
puts $channel "export TAP_CELL_NAME = [cell TAPCELL]"
puts $channel "export FILL_CELLS = \$(strip \$(file < \$(PLATFORM_DIR)/lists/fill.txt))"
puts $channel ""
puts $channel "# Level settings"
puts $channel "ifeq (\$(DESIGN_LEVEL),)"
puts $channel "  \$(error DESIGN_LEVEL must name a level: [join [dict keys $levels] {, }])"
puts $channel "endif"
puts $channel "include \$(PLATFORM_DIR)/\$(DESIGN_LEVEL).mk"
close $channel

puts "platform: done"
