# Attempt 1 at 72% (run r18): E0's first outline with C0's plan alone: no lane band boxes, no edge flops beside their
# pins, no mouth blockages
source e0/settings.tcl
set core_width 2723.04
set core_height 1825.74
set start_utilization 0.72
foreach setting {lane_band_registers lane_band_density lane_band_slices lane_band_slice lane_band_stragglers
                 lane_band_straggler lane_band_box_min edge_flop_ports edge_flop_offset edge_flop_rows
                 macro_mouth_blockage observation_corner_blockage} {
  unset -nocomplain $setting
}
