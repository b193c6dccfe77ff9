# Respin database, DEF, netlists and parasitics from the spliced DEF

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/corners.tcl
source flow/extract.tcl
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
read_def $eco_dir/${eco_name}_spliced.def
check_placement -verbose

# Database, layout and netlists, written before extraction
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_physical.v

# Router's check of the whole layout, and signal nets of two or more pins that have no wire
drt::check_drc -output_file $eco_dir/check_drc.rpt
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted]} {
  error "$eco_name: [llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
}

# Parasitics
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
extract_routed $layout_dir/final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
