# Spare cells: groups at each lane's add-compare-select and decision register, and a grid over the core

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set band_height [expr {([lindex $core_box 3] - [lindex $core_box 1]) / $lane_count}]

proc micron_location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [micron_location [sta::sta_to_db_inst $cell]] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

# Group size
set group_area 0.0
dict for {name count} $spare_group {
  set master [$db findMaster $name]
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set group_count [expr {int(ceil($spare_share * $cell_area / $group_area))}]

# Anchors: the flops of each lane that spare_anchors names, with the clock gate of the group's spare flops
set groups {}
set spare_holes_found {}
set spare_hole_cells {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_path "gen_lane\\\[$lane\\\].u_lane"
  foreach anchor $spare_anchors {
    lassign $anchor kind pattern gate
    set anchor_flops [get_cells -filter "is_sequential == 1" $lane_path.$pattern]
    if {[llength $anchor_flops] == 0} {
      error "spares: lane $lane has no flops of $pattern"
    }
    # Where the placement kept a hole for the group in the region of its flops (flow/lane_band_regions.tcl), the group
    # fills the hole; otherwise it stands at the flops' centroid.
    set hole [odb::dbStringProperty_find $block spare_hole_${kind}_lane$lane]
    if {$hole ne "NULL"} {
      lassign [$hole getValue] region_name hole_x0 hole_y0 hole_x1 hole_y1
      set row_um [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
      dict set spare_holes_found ${spare_prefix}${kind}_lane$lane [list $region_name $hole_x0 $hole_y0 $hole_x1 $hole_y1]
      lappend groups [list ${spare_prefix}${kind}_lane$lane $lane $gate [expr {$hole_x0 / double($dbu) + $spare_group_width / 2 + 1.0}] \
        [expr {$hole_y0 / double($dbu) + $row_um}]]
    } else {
      lappend groups [list ${spare_prefix}${kind}_lane$lane $lane $gate {*}[centroid $anchor_flops]]
    }
  }
}

# Grid over the core, clear of the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set keep_out [expr {$macro_halo + $spare_macro_clearance}]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
      [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
  }
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set grid_needed [expr {$group_count - [llength $groups]}]
for {set columns [expr {int(sqrt($grid_needed * $core_width / $core_height))}]} {1} {incr columns} {
  set rows [expr {max(1, int(round($columns * $core_height / $core_width)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}]
      set y [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]
      set free 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $grid_needed} break
}
# Where several gates may clock a grid group, the group takes the gate of its lane's nearest flop, so that no gate's
# tree has to reach across the lane for its spares.
proc gate_flop_locations {lane gate_name} {
  set gate [[ord::get_db_block] findInst "gen_lane\[$lane\].u_lane.$gate_name.u_gate"]
  if {$gate eq "NULL"} {
    error "spares: lane $lane has no clock gate $gate_name"
  }
  set locations {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend locations [micron_location $inst]
    }
  }
  return $locations
}

proc nearest_gate {lane gates locations x y} {
  set best ""
  set best_distance 1e30
  foreach gate_name $gates {
    foreach location [dict get $locations "$lane $gate_name"] {
      lassign $location flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $best_distance} {
        set best $gate_name
        set best_distance $distance
      }
    }
  }
  return $best
}

if {[info exists spare_grid_gates]} {
  set grid_gate_locations {}
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach gate_name $spare_grid_gates {
      dict set grid_gate_locations "$lane $gate_name" [gate_flop_locations $lane $gate_name]
    }
  }
}

set index 0
foreach point $points {
  lassign $point x y
  set lane [expr {min($lane_count - 1, int(($core_y1 - $y) / $band_height))}]
  set grid_gate $spare_grid_gate
  if {[info exists spare_grid_gates]} {
    set grid_gate [nearest_gate $lane $spare_grid_gates $grid_gate_locations $x $y]
  }
  lappend groups [list ${spare_prefix}grid_$index $lane $grid_gate $x $y]
  incr index
}

# Gated clocks and their scan flops
set scan_masters [dict values [dict create {*}$scan_flops]]
set lane_clocks {}
set lane_flops {}
foreach group $groups {
  lassign $group name lane gate_name
  if {[dict exists $lane_clocks "$lane $gate_name"]} continue
  set gate [$block findInst "gen_lane\[$lane\].u_lane.$gate_name.u_gate"]
  if {$gate eq "NULL"} {
    error "spares: lane $lane has no clock gate $gate_name"
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  dict set lane_clocks "$lane $gate_name" $clock_net
  set flops {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] ne "NULL"} {
      lappend flops [list $inst {*}[micron_location $inst]]
    }
  }
  dict set lane_flops "$lane $gate_name" $flops
}

# Nearest flop of the lane that still leads on to a scan input or a scan output port
proc nearest_chain_flop {flops x y} {
  foreach flop [lsort -real -index 0 [lmap flop $flops {
    lassign $flop inst flop_x flop_y
    list [expr {hypot($flop_x - $x, $flop_y - $y)}] $inst
  }]] {
    set net [[[lindex $flop 1] findITerm Q] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [lindex $flop 1]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [lindex $flop 1]
      }
    }
  }
  error "spares: no scan flop of the lane leads on to the chain"
}

# A tie cell and its net must not share a name, since netlist readers refuse a cell named as a signal.
proc tie_net {block db master pin name x y} {
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_tie]
  lappend ::spare_tie_cells $inst
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $pin] connect $net
  place_spare $inst $x $y
  $inst setDoNotTouch 1
  return $net
}

proc place_spare {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Groups
# Cells are laid out in rows around the group's point and legalized afterwards. Logic inputs and flop data go to tie-low
# cells of at most spare_tie_fanout loads, the flops' resets to a tie-high. The two flops are spliced into the scan chain
# after the nearest flop of the lane's clock, and share its scan enable.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_cells 0
set spare_area 0.0
foreach group $groups {
  lassign $group name lane gate_name center_x center_y
  set x [expr {$center_x - $spare_group_width / 2}]
  set y $center_y
  set members {}
  dict for {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${name}_[llength $members]_[string range $master_name 7 end]"]
      place_spare $inst $x $y
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      if {$x > $center_x + $spare_group_width / 2} {
        set x [expr {$center_x - $spare_group_width / 2}]
        set y [expr {$y + $row_height}]
      }
      lappend members $inst
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }

  set ::spare_tie_cells {}
  set low_nets {}
  set low_loads $spare_tie_fanout
  set high_net [tie_net $block $db $spare_tie_high L_HI ${name}_high $center_x [expr {$center_y - $row_height}]]
  set flops {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SCE SCD}} continue
      if {$pin eq "RESET_B"} {
        $iterm connect $high_net
        continue
      }
      if {$low_loads == $spare_tie_fanout} {
        lappend low_nets [tie_net $block $db $spare_tie_low L_LO ${name}_low_[llength $low_nets] \
          [expr {$center_x + 3.0 * [llength $low_nets]}] [expr {$center_y - $row_height}]]
        set low_loads 0
      }
      $iterm connect [lindex $low_nets end]
      incr low_loads
    }
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  # A group in its hole: the blockage goes, and the group joins the region, whose cells alone may stand there.
  if {[dict exists $spare_holes_found $name]} {
    lassign [dict get $spare_holes_found $name] region_name hole_x0 hole_y0 hole_x1 hole_y1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $hole_x0 && [$box yMin] == $hole_y0 && [$box xMax] == $hole_x1 && [$box yMax] == $hole_y1} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
    set region_group [$block findGroup $region_name]
    if {$region_group eq "NULL"} {
      error "spares: no group $region_name for $name"
    }
    foreach inst [concat $members $::spare_tie_cells] {
      $region_group addInst $inst
      lappend spare_hole_cells $inst
    }
  }

  # Clock and scan chain
  set neighbour [nearest_chain_flop [dict get $lane_flops "$lane $gate_name"] $center_x $center_y]
  set chain_net [[$neighbour findITerm Q] getNet]
  set next_pins {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next_pins $iterm
    }
  }
  set next_ports [$chain_net getBTerms]
  set enable_net [[$neighbour findITerm SCE] getNet]
  set previous $chain_net
  set count 0
  foreach flop $flops {
    [$flop findITerm CLK] connect [dict get $lane_clocks "$lane $gate_name"]
    [$flop findITerm SCE] connect $enable_net
    [$flop findITerm SCD] connect $previous
    set previous [odb::dbNet_create $block ${name}_scan_$count]
    [$flop findITerm Q] connect $previous
    incr count
  }
  foreach iterm $next_pins {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $next_ports {
    $bterm disconnect
    $bterm connect $previous
  }
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
  [llength $groups] $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Cells of the respin
foreach pattern $respin_cells {
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] eq $spare_tie_low} {
      set net [[$inst findITerm L_LO] getNet]
      $net setDoNotTouch 1
      puts "spares: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
  }
}
