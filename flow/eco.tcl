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

# Early clocks of the SRAMs (flow/macro_gates.tcl): a copy whose greatest lead, with the extracted wires, exceeds
# macro_gate_lead_high has its line's last repeater made smaller.
set lead_copies {}
if {[info exists macro_gate_lead_high]} {
  source flow/macro_gates.tcl
  set lead_copies [macro_gates_over]
}

# Read nets of the SRAMs without the chains that repairs put on them (flow/eco_reads.tcl)
set read_chains {}
if {[info exists eco_unbuffer_reads]} {
  source flow/eco_reads.tcl
  set read_chains [eco_read_chains]
  eco_heavy_read_chains
}

# Repair
# Cells move and wires change only where setup fails, hold is below its margin or the router left markers, or where a
# revision asks for power recovery (eco_recover_power {percent setup_margin}): cells on paths with slack to spare are
# made smaller, keeping the given setup slack.
set recover_power [info exists eco_recover_power]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $markers > 0 || $recover_power || [llength $lead_copies]
    || [llength $read_chains]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {[llength $read_chains]} {
    eco_unbuffer_reads $read_chains
    eco_pull_read_chains
  }
  if {[llength $lead_copies]} {
    if {[info exists macro_gate_trim] && $macro_gate_trim eq "macros"} {
      macro_gates_trim_macros $lead_copies
    } else {
      macro_gates_trim $lead_copies
    }
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
  }
  # A revision may repair slew and load after the setup repair, whose sizing can take a net over its limit
  # (eco_repair_design).
  if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design {*}$repair_design_options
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
