# Pictures of the placed design

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/3_place.def

# The views need the GUI, which runs offscreen.
proc save_views {directory} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $directory/placed.png

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $resolution $directory/density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution $resolution $directory/congestion.png
}
gui::show "save_views [file normalize $::env(FLOW_DIR)]" false
