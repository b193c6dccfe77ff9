# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the TopMetal1 straps
# VDD and VSS straps alternate at half the pitch, so no rail runs more than half a pitch from a strap of its net.
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing $strap_spacing
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and reach the TopMetal1 straps.
set macro_strap_spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
define_pdn_grid -name sram -macro -cells [concat $observation_masters $llr_row_masters] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset -spacing $macro_strap_spacing
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen
