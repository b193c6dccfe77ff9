# Pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  source flow/pins_from_def.tcl
  return
}
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  source flow/pins_in_order.tcl
  return
}

# Samples and decoded words face the middle band, where the dispatcher and the output unit sit.
set middle_low [expr {$core_margin_y + $core_height - 2 * $band_height}]
set middle_high [expr {$core_margin_y + $core_height - $band_height}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region [format "left:%.2f-%.2f" $middle_low $middle_high]
set_io_pin_constraint -pin_names [port_names $east_pins] -region [format "right:%.2f-%.2f" $middle_low $middle_high]

# Macro row ends
set llr_row_start $die_width
set observation_row_end 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master in $llr_row_masters} {
    set llr_row_start [expr {min($llr_row_start, [$box xMin] / double($dbu))}]
  }
  if {$master in $observation_masters} {
    set observation_row_end [expr {max($observation_row_end, [$box xMax] / double($dbu))}]
  }
}

# Register port west of the southern macro row
set south_end [expr {$llr_row_start - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region [format "bottom:%.2f-%.2f" $core_margin_x $south_end]

# Test pins east of the northern macro rows
set north_start [expr {$observation_row_end + $macro_halo}]
set north_end [expr {$die_width - $core_margin_x}]
set_io_pin_constraint -pin_names [port_names $north_pins] -region [format "top:%.2f-%.2f" $north_start $north_end]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
