# Routing stage: global route, repair on global routes, antennas, detailed route

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $layout_dont_use

# Global route
# Overflow is read from the router's congestion markers in the database, which are cleared before each route.
proc overflow_after {args} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route {*}$args
  set category [$block findMarkerCategory "Global route"]
  expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

# An incremental route that leaves overflow is followed by a full one. A revision may accept up to
# route_overflow_limit gcells over the adjusted capacity (the router then names them in the report), where the
# detailed router and sign-off's DRC judge the routes.
proc check_overflow {count report} {
  if {$count > $::route_overflow_limit} {
    set count [overflow_after -congestion_report_file $report]
  }
  if {$count > $::route_overflow_limit} {
    error "route: global routing left $count gcells over capacity, see $report"
  }
  if {$count > 0} {
    puts "route: $count gcells over the adjusted capacity accepted, see $report"
  }
}

set congestion_report $::env(FLOW_DIR)/5_global_route_congestion.rpt
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
check_overflow [overflow_after -congestion_report_file $congestion_report -verbose] $congestion_report
estimate_parasitics -global_routing
report_stage 5_global_route

# Repair on global routes
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_overflow [overflow_after -end_incremental] $congestion_report
estimate_parasitics -global_routing
report_stage 5_global_repaired

# Detailed routing only starts on timing that is nearly met.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -0.1 || $hold_slack < -$route_hold_gate} {
  error "route: setup slack $setup_slack ns and hold slack $hold_slack ns on global routes are too far off to route"
}

# Antennas
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_overflow [overflow_after -end_incremental] $congestion_report
check_placement -verbose
global_connect
write_db $::env(FLOW_DIR)/5_1_global_route.odb

# Detailed route
detailed_route -output_drc $::env(FLOW_DIR)/5_route_drc.rpt -verbose 1
check_antennas
write_db $::env(FLOW_DIR)/5_route.odb
