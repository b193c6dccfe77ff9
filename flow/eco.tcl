# ECO stage: last timing and routing repairs on the routed database

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
source flow/corners.tcl
source flow/reports.tcl
source flow/extract.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $layout_dont_use

# Routed timing
extract_routed $::env(FLOW_DIR)/6_eco_before
report_stage 6_eco_before
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set markers 0
if {[file exists $::env(FLOW_DIR)/5_route_drc.rpt]} {
  set report [open $::env(FLOW_DIR)/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts [format "eco: setup %.3f ns, hold %.3f ns, %d router markers" $setup_slack $hold_slack $markers]

# Repair
# Cells move and wires change only where setup fails, hold is below its margin or the router left markers, or where a
# revision asks for power recovery (eco_recover_power {percent setup_margin}): cells on paths with slack to spare are
# made smaller, keeping the given setup slack.
set recover_power [info exists eco_recover_power]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $markers > 0 || $recover_power} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$recover_power} {
    lassign $eco_recover_power recover_percent recover_margin
    repair_timing -recover_power $recover_percent -setup_margin $recover_margin
  }
  if {$hold_slack < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/6_eco_drc.rpt -verbose 1
  write_db $::env(FLOW_DIR)/6_eco.odb
  extract_routed $::env(FLOW_DIR)/6_eco
  report_stage 6_eco
} else {
  puts "eco: timing is met with margin and the route is clean, so nothing is changed"
  write_db $::env(FLOW_DIR)/6_eco.odb
}
