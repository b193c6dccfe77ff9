# Flat synthesis of cpm_rx for gatesyn; paths come from the environment that tools.mk exports.

set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Cells kept for layout steps, ports and the scan swap
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their names and are never merged or inverted, so the register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Kit cells placed by hand
# Clock gates, the start-offset AND-OR cells and their tie cells are reserved for the metal-only respins.
set kept_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_a21o_* || ref_name =~ sg13g2_tielo || ref_name =~ sg13g2_tiehi"]
puts "kept kit cells: [llength $kept_cells]"
set_dont_touch $kept_cells

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$::env(DESIGN).v
