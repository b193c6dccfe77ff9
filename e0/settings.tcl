# Flow settings of revision E0, read after the flow's own

# Outline
# E0's netlist at its scan size with 2% spare cells, and its fifteen macros, fill 72% of a 2,723.04 x 1,825.74 um core
# (three bands of 161 rows). Four plans there left one or two gcells over capacity after the tree (run r18), so the
# start steps down by whole rows to the lowest figure whose die stays within 5,230,000 um2: three bands of 163 rows, and
# the widest core in whole sites that the bound allows, 69.88% at the start (specification, "Revision E0", "Floorplan
# of E0").
set core_width 2771.52
set core_height 1848.42
set lane_count 3
set start_utilization 0.70

# Macro rows
# The LLR and metric row (1,650 um) starts 330 um east of the observation row (1,599 um), which leaves a west strip of
# 300 um and an east strip of 491 um.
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

# Lane bands
# Each SISO's recursion and each decision register stay in their own lane's band, and every other lane register within
# 250 um of it. Where the first global placement leaves them outside, a recursion's metrics are held in a thin slice of
# the band and a decision register in a box fitted to it inside the band, and the registers of lane control, the SISOs
# and the filters that lie more than 150 um out in a box at the nearest place in the band that the macros leave free,
# after the first global placement and again after the second. The first placement in E0's outline put lane 2's
# decision register 775 um north of its band, and lane 0's lane control and lane 1's inner SISO up to 544 and 484 um
# outside theirs (run r18). A whole lane control held in a box crowded Metal3 at the box's edge (run r18).
set lane_band_slices {u_inner.state_metric* u_outer.state_metric*}
set lane_band_slice 15.0
set lane_band_registers {u_decision_reg.*}
set lane_band_density 0.65
set lane_band_box_min 25.0
set lane_band_stragglers {u_lane_ctrl.* u_inner.* u_outer.* u_laurent_filter.*}
set lane_band_straggler 150.0

# Edge flops
# Every register on a sample or decoded-output port's net stands at the core edge, this far inside it, in a row near
# its pin's.
set edge_flop_ports {smp_* dec_*}
set edge_flop_offset 4.0
set edge_flop_rows 4

# Mouths
# With C0's plan in E0's outline, the one gcell over capacity after the tree stood in the gap between lane 1's metric
# store and its llr_io store, at the metric store's pin edge (run r18). Each macro's mouth keeps at most half the cell
# density for 10 um beyond its halo, so that fewer pins crowd the wires that leave it.
set macro_mouth_blockage {10.0 50}
# Beside the west end of each observation row, where the wires from the west strip turn into the band, Metal3 stood
# over capacity at 72% and again at 70% (run r18): the 60 um west of each observation row's halo keep at most 60% cell
# density too. At 40 um and 50% one track stayed over.
set observation_corner_blockage {60.0 60}

# Power recovery
# The routed layout drew 115.13 mW on the workload, 0.13 mW over the specification's 115 mW (run r18). The ECO stage
# makes cells with spare setup slack smaller, keeping 0.1 ns of setup slack, before its hold repair.
set eco_recover_power {100 0.1}

# Routing
# C0's layer adjustments, kept as a floor.
set layer_adjustments {Metal2 0.4 Metal3 0.30 Metal4 0.1 Metal5 0.1}

# Clock schedule of the 512-word SRAMs
set macro_schedule_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set macro_schedule_early 0.55
