# Route of a respin's changed nets, with every other wire held as it is

# The router moves wires of neighbouring nets, whatever their type, so every other routed net becomes special for this
# session and its shapes fixed. The session reads the DEF, since this conversion stops on a database read from .odb.
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
read_def $eco_dir/${eco_name}_patched.def
set block [ord::get_db_block]

set list_file [open $eco_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $list_file]] \n] {
  dict set changed $name 1
}
close $list_file

# Held nets
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "$eco_name route: [llength $held_nets] nets held, [dict size $changed] nets to route"

# Route
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/antenna.rpt
# Only the changed nets are taken from this session. The held shapes are dropped before the DEF is written, since
# DEF cannot write the router's odd-sized patches as special wires.
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $eco_dir/${eco_name}_route.def
