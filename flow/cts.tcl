# Clock tree stage: spare cells, tree, repair at both corners

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $layout_dont_use

# Spare cells
source flow/spares.tcl
detailed_placement
# Groups placed in the holes that the placement kept for them stay where they are.
foreach inst $spare_hole_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_design

# Clock tree
if {[info exists macro_gate_masters]} {
  source flow/macro_gates.tcl
  macro_gates_copy
}
if {[info exists macro_schedule_masters]} {
  source flow/macro_schedule.tcl
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$::env(PNR_CTS_ARGS)
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists macro_gate_lead]} {
  macro_gates_feed
}
if {[info exists region_leaf_buffers] && $region_leaf_buffers} {
  source flow/region_leaves.tcl
}

# Repair
estimate_parasitics -placement
report_stage 4_cts_tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_cts
write_db $::env(FLOW_DIR)/4_cts.odb
write_def $::env(FLOW_DIR)/4_cts.def
