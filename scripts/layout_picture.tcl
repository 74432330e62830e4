# Pictures need the GUI, which runs offscreen with QT_QPA_PLATFORM=offscreen. Sourced by a flow script after
# global routing, this adds the routing congestion view.
proc save_layout_pictures {name} {
  set directory [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/phdp"}]/pictures
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
  file mkdir $directory
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $width $directory/$name.png
  puts "PICTURE $directory/$name.png"

  if {[info exists ::global_routed]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width $width $directory/${name}_congestion.png
    puts "PICTURE $directory/${name}_congestion.png"
  }
}

if {[[ord::get_db] getChip] eq "NULL"} {
  set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
  read_db [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/phdp"}]/$stage.odb
  gui::show "save_layout_pictures $stage" false
}
