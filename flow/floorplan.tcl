# Floorplan stage

source flow/settings/floorplan.tcl
source flow/libraries.tcl
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# Outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set scan_twins [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set band_height [expr {$core_height / $lane_count}]
set start_utilization [expr {($cell_area * (1 + $spare_share) + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: %.0f um2 of cells and %.0f um2 of macros fill %.1f%% of the %.2f x %.2f um core" \
  $cell_area $macro_area [expr {100 * $start_utilization}] $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source flow/macros.tcl
source flow/pins.tcl

# Scan flops go in before the grid is built.
source flow/scan.tcl
swap_scan_flops $scan_twins scan_en

source flow/pdn.tcl

report_design_area
write_db $::env(FLOW_DIR)/2_floorplan.odb
write_def $::env(FLOW_DIR)/2_floorplan.def
