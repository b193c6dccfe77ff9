# Clock tree settings

# Liberty's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8

# Repair after the tree
set setup_margin 0.05
# Hold into the SRAMs needs about 0.1 ns more than their views ask, so every endpoint gets that margin.
set hold_margin 0.10

# Spare cells
# The share counts the groups without their tie cells, which come on top and keep it over 2% after the tree and hold repair.
set spare_share 0.021
set spare_prefix spare_
set spare_group {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 4
  sg13g2_nor2_1 4
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_a21o_1 2
  sg13g2_xor2_1 2
  sg13g2_mux2_1 1
  sg13g2_inv_1 2
  sg13g2_inv_4 1
  sg13g2_buf_2 2
  sg13g2_buf_4 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_group_width 30.0
# Anchored groups: name, the lane's flops that the group serves, and the clock gate whose leaves take its spare flops
set spare_anchors {
  {acs u_inner.state_metric* u_clock_gate}
  {decision u_decision_reg.* u_clock_gate}
}
set spare_grid_gate u_clock_gate
# Grid groups keep clear of macros by their halo and this much more.
set spare_macro_clearance 20.0

# Cells of the metal-only respin, kept as synthesis left them
set respin_cells {*.u_inner.u_offset_tie *.u_inner.u_offset_bit_s* *.u_changed_tie}

# Settings of another revision, where one is named
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
