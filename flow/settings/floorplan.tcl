# Floorplan settings

# Outline, fixed at RTL freeze
# The netlist's cells, with its flops at their scan size and 2% added for spare cells, fill 62% of this core
# together with the macros.
set site CoreSite
set core_width 2941.92
set core_height 1961.82
set spare_share 0.02
# Margins are whole sites and rows.
set core_margin_x 11.52
set core_margin_y 11.34

# Tracks on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Lane bands of equal height, lane 0 north
set lane_count 3

# Macro rows
set macro_halo 10.0
set macro_gap 30.0
set observation_row_x 300.0
set observation_orientation R0
set llr_row_x 700.0
set llr_orientation MX
set observation_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}
set llr_row_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set llr_row_order {*.u_llr_oi.* *.u_metric.* *.u_llr_io.*}
set west_strip_width 300.0

# Pins by interface
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins {clk rst_n smp_*}
set east_pins {dec_*}
set south_pins {reg_*}
set north_pins {scan_* test_mode}

# Routing
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set top_supply_layer TopMetal1

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Scan
set scan_chain_count 16
set shell_scan_chain 15
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Settings of another revision, where one is named
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
