# Placement stage

source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $layout_dont_use

# Global placement
# The scan enable is held from timing repair here, so that its tree is built by location below.
set_dont_touch [get_nets scan_en]

# Tie cells that a metal-only respin rewires keep their own nets, which repair would join.
foreach pattern $placement_kept_ties {
  set ties [get_cells $pattern]
  set_dont_touch $ties
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]
}

# Revisions may hold registers in their lane's band and the edge flops beside their pins, and place for routability as
# well as timing.
if {[info exists edge_flop_ports]} {
  source flow/edge_flops.tcl
}
if {[info exists read_flop_masters]} {
  source flow/read_flops.tcl
}
set placement_options {}
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend placement_options -routability_driven
  # The placer judges congestion from global routes; with the router's layer adjustments it sees the capacity that
  # the route stage will have, and it may aim below that (place_routability_target, a ratio of demand to capacity).
  if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {[info exists place_routability_target]} {
    lappend placement_options -routability_target_rc_metric $place_routability_target
  }
}
global_placement -density $place_density -timing_driven {*}$placement_options
if {[info exists siso_control_reach]} {
  source flow/siso_control.tcl
}
if {[info exists lane_band_registers]} {
  source flow/lane_band_regions.tcl
}
if {[info exists lane_band_registers] || [info exists siso_control_reach]} {
  global_placement -density $place_density -timing_driven -skip_initial_place {*}$placement_options
}
# Later rounds box the stragglers that drifted out again, each followed by a placement (lane_band_rounds, 2 unless
# given).
if {[info exists lane_band_registers]} {
  set lane_band_rounds_wanted [expr {[info exists lane_band_rounds] ? $lane_band_rounds : 2}]
  for {set lane_band_later 2} {$lane_band_later <= $lane_band_rounds_wanted} {incr lane_band_later} {
    source flow/lane_band_regions.tcl
    if {$lane_band_boxed == 0} break
    global_placement -density $place_density -timing_driven -skip_initial_place {*}$placement_options
  }
}
# A revision may pull the straggler registers that the last placement left more than lane_band_pull um outside their
# band back to the band's edge, for the legalizer to place there, without a further placement.
if {[info exists lane_band_pull]} {
  source flow/lane_band_pull.tcl
}
unset_dont_touch [get_nets scan_en]

# Scan chains by location
source flow/scan.tcl
set scan_masters [dict values [dict create {*}$scan_flops]]
stitch_scan_chains $scan_masters $scan_core_clock $scan_shell_clock [expr {$scan_chain_count - 1}] $shell_scan_chain $sync_patterns
build_scan_enable_tree scan_en $scan_enable_buffer $scan_enable_fanout $scan_enable_prefix

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and the port
# registers otherwise meet their pins directly. Inputs under case analysis are skipped
# here: scan_en gets its own tree and test_mode only selects the reset bypass.
buffer_ports

# buffer_ports leaves out the scan outputs, which have no functional constraint, so each
# gets its buffer here, after the scan-enable AND gate.
set port_buffer sg13g2_buf_1
set scan_output_count [llength [get_ports scan_out*]]
for {set index 0} {$index < $scan_output_count} {incr index} {
  set net [get_nets -of_objects [get_ports "scan_out\[$index\]"]]
  insert_buffer -net $net -buffer_cell $port_buffer -buffer_name scan_out_buffer_$index -net_name scan_out_port_$index
}

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
# A revision may let its edge flops go to the later stages' legalizer, kept from timing repair.
if {[info exists edge_flops] && [info exists edge_flop_release] && $edge_flop_release} {
  foreach inst $edge_flops {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
}

# Placed timing
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $::env(FLOW_DIR)/3_place_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $::env(FLOW_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(FLOW_DIR)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/3_place_electrical.rpt

# Budgets of the plan: SRAM reads, the add-compare-select loops and the ports
set macro_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
report_checks -path_delay max -from $macro_outputs -fields {cap fanout} > $::env(FLOW_DIR)/3_place_sram_reads.rpt
foreach unit {u_inner u_outer} {
  set metrics [get_cells -filter "is_sequential == 1" *.$unit.state_metric*]
  report_checks -path_delay max -from $metrics -to $metrics > $::env(FLOW_DIR)/3_place_loops_$unit.rpt
}
report_checks -path_delay max -to [get_ports smp_ready] > $::env(FLOW_DIR)/3_place_ports.rpt
report_checks -path_delay max -from [get_ports {smp_valid smp_i[*] smp_q[*] smp_sob smp_eob}] >> $::env(FLOW_DIR)/3_place_ports.rpt
report_checks -path_delay max -to [get_ports {dec_*}] >> $::env(FLOW_DIR)/3_place_ports.rpt
report_checks -path_delay max -from [get_ports {dec_ready}] >> $::env(FLOW_DIR)/3_place_ports.rpt

write_db $::env(FLOW_DIR)/3_place.odb
write_def $::env(FLOW_DIR)/3_place.def
