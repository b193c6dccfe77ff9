# Picture of the routed design

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

# The picture is about 640 pixels wide, small enough to keep beside the documents.
proc save_routed {path} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution [expr {$width / 640.0}] $path
}
gui::show "save_routed [file normalize $::env(FLOW_DIR)/routed.png]" false
