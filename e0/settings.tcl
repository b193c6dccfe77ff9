# Flow settings of revision E0, read after the flow's own

# Outline
# E0's netlist at its scan size with 2% spare cells, and its fifteen macros, fill 72% of this core at about 3:2, in whole
# sites and whole rows, three bands of 161 rows (specification, "Revision E0", "Floorplan of E0").
set core_width 2723.04
set core_height 1825.74
set lane_count 3
set start_utilization 0.72

# Macro rows
# The LLR and metric row (1,650 um) starts 330 um east of the observation row (1,599 um), which leaves a west strip of
# 300 um and an east strip of 443 um.
set observation_row_x 300.0
set llr_row_x 630.0
set west_strip_width 300.0

# Pins in A0's order
# Steps up to this width between neighbouring pins are kept, and wider gaps between groups narrowed to fit an edge.
set pin_gap_limit 20.0
set pin_anchors {
  west {centre smp_*}
  east {centre dec_*}
  south {first}
  north {last}
}

# Spare cells
# Each lane has a group at each recursion and at its decision register, and each group's spare flops hang on the gate
# of the unit beside it.
set spare_anchors {
  {acs u_inner.state_metric* u_inner_gate}
  {acs_outer u_outer.state_metric* u_outer_gate}
  {decision u_decision_reg.* u_decision_gate}
}
set spare_grid_gate u_clock_gate
# A grid group's spare flops take the gate of its lane's nearest flops, so that no gate's tree spans the lane.
set spare_grid_gates {u_clock_gate u_filter_gate u_record_gate u_inner_gate u_outer_gate u_decision_gate}
set respin_cells {*.u_inner.u_offset_tie *.u_inner.u_offset_bit_s* *.u_changed_tie u_cfg.u_revision_tie_*}

# ID revision bits
# Each of the four keeps its tie cell and net, so that a metal-only respin can move one bit's load to the other tie.
set placement_kept_ties {u_cfg.u_revision_tie_*}

# SISO control
# Each SISO's token pipeline stays within this reach of its recursion, in a box fitted to its registers.
set siso_control_reach 100.0
set siso_control_density 0.6
set siso_control_flops {stage_* start forward_start}

# Routing
set layer_adjustments {Metal2 0.4 Metal3 0.30 Metal4 0.1 Metal5 0.1}

# Clock schedule of the 512-word SRAMs
set macro_schedule_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set macro_schedule_early 0.55
