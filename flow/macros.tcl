# SRAM rows, three lane bands with lane 0 north

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set site_width [expr {[$core_site getWidth] / double($dbu)}]

# Rows of each lane, from the instance paths: observation buffers in name order, the LLR row by pattern
set observation_rows {}
set llr_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    error "macro $name is in no lane"
  }
  if {[[$inst getMaster] getName] in $observation_masters} {
    dict lappend observation_rows $lane $inst
  } else {
    dict lappend llr_rows $lane $inst
  }
}
if {[dict size $observation_rows] != $lane_count || [dict size $llr_rows] != $lane_count} {
  error "found macros of [dict size $observation_rows] lanes, expected $lane_count"
}
dict for {lane insts} $observation_rows {
  dict set observation_rows $lane [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
dict for {lane insts} $llr_rows {
  set ordered {}
  foreach pattern $llr_row_order {
    foreach inst $insts {
      if {[string match $pattern [$inst getName]]} {
        lappend ordered $inst
      }
    }
  }
  if {[llength $ordered] != [llength $insts]} {
    error "the LLR row of lane $lane does not match $llr_row_order"
  }
  dict set llr_rows $lane $ordered
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

# Rows stand back to back at band edges, one halo each side of the boundary.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band_top [expr {$core_height - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]

  set x $observation_row_x
  foreach inst [dict get $observation_rows $lane] {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$band_top - $height - ($lane > 0 ? $macro_halo : 0)}]
    set y [snap $y $row_height down]
    set x [snap $x $site_width up]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
      -orientation $observation_orientation -exact
    set x [expr {$x + [$master getWidth] / double($dbu) + $macro_gap}]
  }

  set x $llr_row_x
  foreach inst [dict get $llr_rows $lane] {
    set master [$inst getMaster]
    set y [expr {$band_bottom + ($lane < $lane_count - 1 ? $macro_halo : 0)}]
    set y [snap $y $row_height up]
    set x [snap $x $site_width up]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
      -orientation $llr_orientation -exact
    set x [expr {$x + [$master getWidth] / double($dbu) + $macro_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-45s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps within a row
# The gaps carry the wires that cross from band to band, and cells placed in them crowd the
# routing at their mouths, so each gap is a placement blockage.
foreach row [concat [dict values $observation_rows] [dict values $llr_rows]] {
  set boxes [lsort -integer -index 0 [lmap inst $row {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    odb::dbBlockage_create $block [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]
  }
}

# Mouths
# A revision may keep the cell density down in front of each macro's pin edge (south for R0, north for MX), where
# its read and write buses leave it: a partial blockage macro_mouth_blockage {depth max_density} beyond the halo.
if {[info exists macro_mouth_blockage]} {
  lassign $macro_mouth_blockage mouth_depth mouth_density
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set y1 [expr {[$box yMin] / double($dbu) - $macro_halo}]
      set y0 [expr {$y1 - $mouth_depth}]
    } else {
      set y0 [expr {[$box yMax] / double($dbu) + $macro_halo}]
      set y1 [expr {$y0 + $mouth_depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $mouth_density
    puts [format "mouth: %s, %.0f%% at most from %.2f to %.2f um" [$inst getName] $mouth_density $y0 $y1]
  }
}

# West ends of the observation rows
# A revision may keep the cell density down beside the west end of each observation row, where the wires from the
# west strip turn into the band: a partial blockage observation_corner_blockage {width max_density} west of the first
# buffer's halo, over the macro's height and its mouth.
if {[info exists observation_corner_blockage]} {
  lassign $observation_corner_blockage corner_width corner_density
  set corner_depth [expr {[info exists mouth_depth] ? $mouth_depth : 0.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $observation_masters} continue
    set box [$inst getBBox]
    # Only the first buffer of each row: the second's west side is the gap, a blockage already.
    if {[$box xMin] / double($dbu) - $core_x > $observation_row_x + $site_width} continue
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x0 [expr {max($core_x, $x1 - $corner_width)}]
    set y0 [expr {[$box yMin] / double($dbu) - $macro_halo - $corner_depth}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x1 - $x0 < 1.0} continue
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $corner_density
    puts [format "corner: %s, %.0f%% at most from x %.2f to %.2f um" [$inst getName] $corner_density $x0 $x1]
  }
}

# East ends of the LLR and metric rows
# A revision may keep the cell density down beside the east end of each LLR and metric row, where the wires from the
# east strip turn into the band: a partial blockage llr_corner_blockage {width max_density} east of the last macro's
# halo, over the macro's height and its mouth.
if {[info exists llr_corner_blockage]} {
  lassign $llr_corner_blockage corner_width corner_density
  set corner_depth [expr {[info exists mouth_depth] ? $mouth_depth : 0.0}]
  set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  # The last macro of each row, by its south edge
  set row_ends {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $llr_row_masters} continue
    set key [[$inst getBBox] yMin]
    if {![dict exists $row_ends $key] || [[[dict get $row_ends $key] getBBox] xMax] < [[$inst getBBox] xMax]} {
      dict set row_ends $key $inst
    }
  }
  dict for {key inst} $row_ends {
    set box [$inst getBBox]
    set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set x1 [expr {min($core_x1, $x0 + $corner_width)}]
    # Over the macro's height and its mouth: south of it for R0, north for MX
    if {[$inst getOrient] eq "R0"} {
      set y0 [expr {[$box yMin] / double($dbu) - $macro_halo - $corner_depth}]
      set y1 [expr {[$box yMax] / double($dbu)}]
    } else {
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu) + $macro_halo + $corner_depth}]
    }
    if {$x1 - $x0 < 1.0} continue
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $corner_density
    puts [format "corner: %s, %.0f%% at most from x %.2f to %.2f um" [$inst getName] $corner_density $x0 $x1]
  }
}
