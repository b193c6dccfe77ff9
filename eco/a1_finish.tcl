# A1 database, DEF, netlists and parasitics from the spliced DEF

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/extract.tcl
set eco_dir $::env(A1_ECO_DIR)
set a1_dir $::env(A1_DIR)
file mkdir $a1_dir
read_def $eco_dir/a1_spliced.def
check_placement -verbose

# Database, layout and netlists, written before extraction
write_db $a1_dir/final.odb
write_def $a1_dir/final.def
write_verilog -remove_cells $fill_cells $a1_dir/final.v
write_verilog -include_pwr_gnd $a1_dir/final_physical.v

# Router's check of the whole layout
drt::check_drc -output_file $eco_dir/check_drc.rpt

# Parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
extract_routed $a1_dir/final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
