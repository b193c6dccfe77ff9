# Global-route probe: a placed or clocked database routed globally with the layer adjustments, congestion allowed,
# to judge a floorplan or placement plan before the tree and detailed routing. Writes the router's congestion report,
# its guides (each layer's use by gcell comes from them) and the database. Reads PROBE_ODB, PROBE_DIR and FUNC_SDC.

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/libraries.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

set probe_dir $::env(PROBE_DIR)
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $probe_dir/congestion.rpt -guide_file $probe_dir/route.guide -verbose

set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "probe: $overflow gcells over capacity"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
write_db $probe_dir/groute.odb
