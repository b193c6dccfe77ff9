# Placement settings

set place_density 0.70

# Cells that repairs must not add; the delay cells stay free for hold fixing
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# Tie cells kept with their own nets through placement and repair
set placement_kept_ties {}

# Scan chains
set scan_core_clock clk
set scan_shell_clock reg_clk
set sync_patterns {*sync*}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_enable_prefix scan_enable_

# Settings of another revision, where one is named
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
