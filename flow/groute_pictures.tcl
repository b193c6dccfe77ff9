# Congestion map of a placed DEF: the open router's global route with the layer adjustments, each layer's use by gcell
# as CSV and the routing congestion map as a picture. Reads PROBE_DEF and PROBE_DIR.

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set probe_dir [file normalize $::env(PROBE_DIR)]
proc save_congestion {directory} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $directory/routing_$layer.csv
  }
  gui::set_heatmap Routing Layer ""
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $directory/routing_all.csv

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution [expr {$height / 900.0}] $directory/congestion_map.png
}
gui::show "save_congestion $probe_dir" false
