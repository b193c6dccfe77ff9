# Flow settings of revision B0, read after the flow's own

# Spare cells
# Each lane has a group at each recursion and at its decision register, and each group's spare flops hang on the gate
# of the unit beside it.
set spare_anchors {
  {acs u_inner.state_metric* u_inner_gate}
  {acs_outer u_outer.state_metric* u_outer_gate}
  {decision u_decision_reg.* u_decision_gate}
}
set spare_grid_gate u_clock_gate
set respin_cells {*.u_inner.u_offset_tie *.u_inner.u_offset_bit_s* *.u_changed_tie u_cfg.u_revision_tie_*}

# ID revision bits
# Each of the four keeps its tie cell and net, so that a metal-only respin can move one bit's load to the other tie.
set placement_kept_ties {u_cfg.u_revision_tie_*}

# SISO control
# Each SISO's token pipeline stays within this reach of its recursion (specification, "Floorplan").
set siso_control_reach 100.0
set siso_control_flops {stage_* start forward_start}

# Routing
# With each SISO's control at its recursion, lane 1's outer datapath took one Metal3 track more than its gcell had in
# front of its inner-to-outer LLR store (run r13), so Metal3 keeps 0.30 of its tracks back instead of 0.35.
set layer_adjustments {Metal2 0.4 Metal3 0.30 Metal4 0.1 Metal5 0.1}
