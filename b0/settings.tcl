# Flow settings of revision B0, read after the flow's own

# Macro rows
# Lane 2's observation gap carried one wire more than its tracks in six gcells at the first global route (run r13), so
# the gaps within a row widen from 30 to 40 um.
set macro_gap 40.0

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
