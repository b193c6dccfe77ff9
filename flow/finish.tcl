# Final stage: fill, final database, netlists and parasitics

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/extract.tcl
read_db $::env(FLOW_DIR)/6_eco.odb

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, layout and netlists
# The database and DEF are written before extraction.
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_DIR)/final_physical.v

# Parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
extract_routed $::env(FLOW_DIR)/final
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
