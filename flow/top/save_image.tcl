# Top-level layout picture

if {![gui::enabled]} {
  # Read the database, then draw in an offscreen GUI
  source $::env(SCRIPTS_DIR)/util.tcl
  read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
  gui::show "source [info script]" false
} else {
  # Show partitions, cells, fences and pins without the power mesh, which
  # would cover the whole die
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Colour the units of the strip and the pass-through stages
  set highlight 0
  foreach pattern {u_pkt_in/* u_grant/* u_axil/* u_passthru/*} {
    select -type Inst -name $pattern -highlight $highlight
    incr highlight
  }

  # Write the picture beside the stage's reports, fine enough to show cells
  set image $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_top.png
  save_image -resolution 0.2 $image
  puts "save_image: $image"
}
