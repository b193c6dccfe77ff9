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

# Lane bands
# Each SISO's recursion and each decision register stay in their own lane's band, and every other lane register within
# 250 um of it. Each SISO's recursion is held in one region of its own in its band, after the first global placement:
# its metric registers, the add-compare-select logic in front of them and its token pipeline, at the nearest place to
# the metrics where the macros leave room, with room for its spare group; it takes the place of 5.0's slice of a band's
# full height and separate control box, whose metrics stood about 95 um from the control box at the edge of the token
# pipeline's reach (design review E9). A decision register that the first placement leaves outside its band is held in
# a box fitted to it inside the band, with room for its spare group, and the registers of lane control, the SISOs and
# the filters that lie more than 150 um out in a box at the nearest place in the band that the macros leave free, after
# the first global placement and again after the second. The first placement in E0's outline put lane 2's decision
# register 775 um north of its band, and lane 0's lane control and lane 1's inner SISO up to 544 and 484 um outside
# theirs (run r18). A whole lane control held in a box crowded Metal3 at the box's edge (run r18). Lane 1's inner SISO
# keeps C0's place between its band's channel and the east strip (design review E8); only its recursion is boxed.
set lane_band_recursions {u_inner u_outer}
set lane_band_recursion_metrics state_metric*
set lane_band_recursion_control {stage_* start forward_start}
set lane_band_recursion_density 0.6
# The whole add-compare-select of an inner SISO is about 3,200 cells, which in a region at 0.6 left up to four tracks
# over in 213 gcells at global route, at the regions' west edges, and 2,653 with a site kept free beside each cell
# (run r20). The region holds the logic up to six cells in front of the metric registers (about 1,550 cells of an
# inner SISO, 650 of an outer one), the compare and select and the last adder stages; with three, 10 gcells stayed
# over.
set lane_band_recursion_depth 6
set lane_band_registers {u_decision_reg.*}
set lane_band_density 0.65
set lane_band_box_min 25.0
set lane_band_stragglers {u_lane_ctrl.* u_inner.* u_outer.* u_laurent_filter.*}
set lane_band_straggler 150.0
# With the recursions in their regions, the third placement took a lane control register that the second round had
# left inside its reach to 291 um outside lane 0's band (run r20); a third round of boxes and placement moved the
# overflow elsewhere. A register of the stragglers left more than 200 um outside its band after the last placement is
# pulled to the band's edge for the legalizer.
set lane_band_pull 200.0

# Spare groups in their regions
# A group at a recursion or a decision register must stand within 60 um of the centroid of its flops, which their
# region keeps other cells from (design review E6). The region is sized with the group's room added, a hole of 50 um
# by six rows is kept free for the group at the region's centre and then at its flops' centroid, and the spare cells
# stage fills it and fixes the group there.
set spare_holes {acs u_inner.state_metric* acs_outer u_outer.state_metric* decision u_decision_reg.*}
set spare_hole_size {50.0 6}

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

# Placement for routability
# At global route every layout of the closure left a few gcells one to three tracks over the adjusted capacity, a
# different few in each (run r20). The placer looks at global routes with C0's layer adjustments and swells cells
# where demand passes 90% of that capacity.
set place_routability_driven 1
set place_routability_target 0.9

# Repair margins
# Routed setup came 0.13 ns below the setup at global route in the first layout with the recursion regions (run r20):
# timing repair after the tree keeps 0.1 ns and the repair on global routes 0.15 ns.
set setup_margin 0.10
set route_setup_margin 0.15

# Load kept in hand
# The layout constraints cap every read net of the 512-word SRAMs at 10 fF. Repaired to that limit on global routes,
# read nets came to 10.0 to 12.1 fF with the extracted wires, a different few in each layout (run r20): the repair of
# slew and load on global routes and in the ECO stage keeps 20% of each capacitance limit in hand.
set repair_design_options {-cap_margin 20}

# Routing
# C0's layer adjustments, kept as a floor.
set layer_adjustments {Metal2 0.4 Metal3 0.30 Metal4 0.1 Metal5 0.1}
# Overflow accepted at global route
# In this outline every layout of the closure, and 5.0's own plan with the new clock tree too, left 1 to 32 gcells one to
# three tracks over the adjusted capacity at global route, at macro row ends, region edges and the channel between
# lane 1's rows, a different few in each layout, every one with free tracks behind C0's layer adjustments and none
# short of tracks (run r20). Up to 40 are accepted, and detailed routing and sign-off's DRC judge the routes; the layer
# adjustments stay C0's.
set route_overflow_limit 40
# With the recursions in their regions, the repair at global route left a single hold endpoint at -0.098 ns, every
# other one met, and setup at -0.001 ns (run r20). Detailed routing starts with hold up to 0.1 ns short, which the ECO
# stage repairs on the routed database.
set route_hold_gate 0.10

# Clock of the 512-word SRAMs
# In 5.0 the tree gave these macros their lead over their capture flops by delaying every register behind its gate:
# with the lead asked of their pins the registers came at 2.65 ns, without it at 2.09 ns (run r20). Each lane's gate
# gets a copy that clocks only these macros, fed from the root by a line of repeaters of its own, so that the macros
# come early and the registers keep the tree's own latency (flow/macro_gates.tcl). The lead aimed at lies inside the
# specification's window with the margin that E0's buffered read paths need (specification, "Closure of E0").
set macro_gate_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set macro_gate_suffix _sram
# The lead is aimed at 0.50 ns, midway between the least and the greatest lead of a copy's macros at the tree; aims of
# 0.55 and 0.60 ns took the lines to the root's trunk with five and six repeaters, whose load delayed the registers
# behind the trunk and cost 0.1 to 0.2 ns of setup at the tree (run r20).
set macro_gate_lead 0.50
set macro_gate_repeater sg13g2_buf_16
set macro_gate_spacing 350.0
set macro_gate_tries 8

# Leaf buffers of boxed registers were tried in their boxes (flow/region_leaves.tcl): the workload drew 0.14 mW less,
# and the boxes, fuller, left ten gcells over at global route (run r20). They are not used.
