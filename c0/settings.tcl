# Flow settings of revision C0, read after the flow's own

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
# Each SISO's token pipeline stays within this reach of its recursion (specification, "Floorplan").
set siso_control_reach 100.0
# Each box is fitted to its registers at this density, so that no empty square is left around them.
set siso_control_density 0.6
set siso_control_flops {stage_* start forward_start}

# Routing
# With each SISO's control at its recursion, lane 1's outer datapath took one Metal3 track more than its gcell had in
# front of its inner-to-outer LLR store (run r13), so Metal3 keeps 0.30 of its tracks back instead of 0.35.
set layer_adjustments {Metal2 0.4 Metal3 0.30 Metal4 0.1 Metal5 0.1}

# Clock schedule of the 512-word SRAMs (specification, "Revision C0")
set macro_schedule_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set macro_schedule_early 0.55
