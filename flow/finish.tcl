# Finishing stage: fill and the finished database

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/extract.tcl
read_db $::env(FLOW_DIR)/6_eco.odb

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Finished database and layout, which the register port ECO takes to the final ones (eco/port_eco.tcl)
write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
report_design_area
