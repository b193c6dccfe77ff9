# Lane bands: registers of each lane kept in or near their own lane's band (lane 0 north), after the first global
# placement, by regions, which the placer keeps free of other cells. A unit's registers are only boxed where the first
# placement left some of them outside.
#   lane_band_registers  patterns (after gen_lane[N].u_lane.) whose registers are held in a box fitted to them at
#                        lane_band_density, lane_band_box_min um each side of its centre at least, inside the band,
#                        where any of them lies outside it
#   lane_band_slices     patterns held instead in a slice of the band, its full height and 2 x lane_band_slice um
#                        wide, for registers whose logic stands around them (a recursion's metrics)
#   lane_band_stragglers patterns whose registers farther than lane_band_straggler um outside the band are boxed at
#                        the place in the band nearest to them
#   lane_band_recursions SISOs (u_inner, u_outer) whose recursion is held in one region of its own in the band, always:
#                        the registers that lane_band_recursion_metrics and lane_band_recursion_control name and the
#                        logic in front of the metric registers, up to lane_band_recursion_depth cells deep (the
#                        compare and select of the add-compare-select), at lane_band_recursion_density, at the
#                        nearest place to the metrics
#   spare_holes          pairs of a spare group's kind and the registers (after gen_lane[N].u_lane.) that it serves; the
#                        region that holds those registers gets room for the group, and a placement blockage of
#                        spare_hole_size (um wide, rows high) is kept free for it, at the region's centre in the first
#                        round and at the registers' centroid, inside the region, in the next; the spare cells stage
#                        (flow/spares.tcl) places the group there and lifts the blockage
# A box stands clear of macros, their halos and earlier regions (and, where spare holes or read capture flops are used,
# of placement blockages and the read capture rows), and lane_band_margin um (if given) inside the band's edges.
# Registers already in a group, and the SISO control registers, which their own boxes hold, are left out. Regions over
# whole bands leave the placer no room outside them (GPL-0303).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / double($lane_count)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc lane_band_members {lane pattern} {
  set members {}
  set prefix "gen_lane\\\[$lane\\\].u_lane."
  foreach cell [get_cells -quiet -filter "is_sequential == 1" "$prefix$pattern"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] ne "NULL"} continue
    set local [string range [$inst getName] [string length "gen_lane\[$lane\].u_lane."] end]
    set control 0
    foreach flop [expr {[info exists ::siso_control_flops] ? $::siso_control_flops : {}}] {
      if {[string match "u_inner.$flop" $local] || [string match "u_outer.$flop" $local]} {
        set control 1
      }
    }
    if {!$control} {
      lappend members $inst
    }
  }
  return $members
}

# Distance of a cell outside the band, in database units
proc lane_band_outside {inst bottom top} {
  set box [$inst getBBox]
  expr {max(0, $bottom - [$box yMin], [$box yMax] - $top)}
}

# A region over a box, with the given members moved into it where they lie outside it
proc lane_band_region {name members x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set master [$inst getMaster]
    set ix [expr {min(max($ix, int($x0)), int($x1) - [$master getWidth])}]
    set iy [expr {min(max($iy, int($y0)), int($y1) - [$master getHeight])}]
    $inst setLocation $ix $iy
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc lane_band_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

proc lane_band_centre {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# Share of a box that macros with their halos, or regions made before, cover
# Where read capture flops stand in front of a macro's pin edge (flow/read_flops.tcl), their rows count with it.
set lane_band_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$macro_halo * $dbu}]
    set south $halo
    set north $halo
    if {[info exists read_flop_masters] && [[$inst getMaster] getName] in $read_flop_masters} {
      set mouth [expr {[info exists macro_mouth_blockage] ? [lindex $macro_mouth_blockage 0] : 0.0}]
      set reach [expr {$halo + $mouth * $dbu + ($read_flop_rows + 1) * $row_height}]
      if {[$inst getOrient] eq "R0"} {
        set south $reach
      } else {
        set north $reach
      }
    }
    lappend lane_band_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $north}]]
  }
}

# Number of regions that a box overlaps
proc lane_band_regions_over {x0 y0 x1 y1} {
  set count 0
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {min($x1, [$box xMax]) > max($x0, [$box xMin]) && min($y1, [$box yMax]) > max($y0, [$box yMin])} {
        incr count
      }
    }
  }
  return $count
}

proc lane_band_blocked {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set boxes $::lane_band_macros
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Placement blockages, partial ones too (the mouths and the corners), where a revision keeps the spare holes or
  # read capture flops
  if {[info exists ::spare_holes] || [info exists ::read_flop_masters]} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set covered 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  expr {$covered / (double($x1 - $x0) * ($y1 - $y0))}
}

# Logic in front of the D pins of the given registers, back to the registers, macros, ports and tie cells that feed it,
# leaving out cells already in a group or fixed
proc lane_band_cone {flops {depth 1000000}} {
  set seen [dict create]
  set stack {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stack [list $iterm 0]
      }
    }
  }
  # Breadth first, so that each cell is reached at its least depth
  while {[llength $stack]} {
    lassign [lindex $stack 0] iterm level
    set stack [lrange $stack 1 end]
    if {$level >= $depth} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match *tie* [$master getName]]} continue
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [list $input [expr {$level + 1}]]
        }
      }
    }
  }
  dict values $seen
}

# Area of a spare group's hole, in square database units, and its size
proc lane_band_hole_area {} {
  if {![info exists ::spare_holes]} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::spare_hole_size width rows
  expr {$width * $dbu * $rows * $::row_height}
}

# Kind of the spare group whose registers a pattern names, or ""
proc lane_band_hole_kind {pattern} {
  if {![info exists ::spare_holes]} {
    return ""
  }
  foreach {kind registers} $::spare_holes {
    if {$registers eq $pattern} {
      return $kind
    }
  }
  return ""
}

# A hole for a spare group: a placement blockage of spare_hole_size around a point, kept inside a box, on whole rows,
# recorded as a property of the block for the spare cells stage
proc lane_band_hole {kind lane region x y x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $::spare_hole_size width rows
  set half_width [expr {int($width * $dbu / 2)}]
  set height [expr {int($rows * $::row_height)}]
  set x [expr {int(min(max($x, $x0 + $half_width), $x1 - $half_width))}]
  set bottom [expr {int($y - $height / 2)}]
  set bottom [expr {[$core yMin] + int(round(double($bottom - [$core yMin]) / $::row_height)) * int($::row_height)}]
  set bottom [expr {min(max($bottom, int($y0)), int($y1) - $height)}]
  set name spare_hole_${kind}_lane$lane
  set property [odb::dbStringProperty_find $block $name]
  if {$property ne "NULL"} {
    lassign [$property getValue] old_region ox0 oy0 ox1 oy1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $ox0 && [$box yMin] == $oy0 && [$box xMax] == $ox1 && [$box yMax] == $oy1} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
    odb::dbProperty_destroy $property
  }
  set hx0 [expr {$x - $half_width}]
  set hx1 [expr {$x + $half_width}]
  set hy1 [expr {$bottom + $height}]
  odb::dbBlockage_create $block $hx0 $bottom $hx1 $hy1
  odb::dbStringProperty_create $block $name "$region $hx0 $bottom $hx1 $hy1"
  # Cells that the placement left in the hole go to its nearest edge.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED NONE}} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $hx0 || [$box xMin] >= $hx1 || [$box yMax] <= $bottom || [$box yMin] >= $hy1} continue
    lassign [$inst getLocation] ix iy
    set up [expr {$hy1 - [$box yMin]}]
    set down [expr {[$box yMax] - $bottom}]
    $inst setLocation $ix [expr {$up < $down ? $hy1 : $bottom - [$box dy]}]
  }
  puts [format "lane band: hole for spare_%s_lane%d in %s at (%.1f, %.1f) to (%.1f, %.1f)" $kind $lane $region \
    [expr {$hx0 / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$hx1 / double($dbu)}] [expr {$hy1 / double($dbu)}]]
}

# Nearest place to a point in a band where a square box of the given half side has room: clear of macros, their
# halos and other regions
proc lane_band_place {x y half_x half_y bottom top} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max($x, [$core xMin] + $half_x), [$core xMax] - $half_x)}]
  set step [expr {10 * $::row_height}]
  set best ""
  set margin [expr {max($::row_height, ([info exists ::lane_band_margin] ? $::lane_band_margin : 0) * $dbu)}]
  for {set cy [expr {$bottom + $half_y + $margin}]} {$cy <= $top - $half_y - $margin} {set cy [expr {$cy + $step}]} {
    for {set cx [expr {[$core xMin] + $half_x}]} {$cx <= [$core xMax] - $half_x} {set cx [expr {$cx + $step}]} {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      if {[lane_band_blocked [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]] <= 0.05} {
        set best [list $distance $cx $cy]
      }
    }
  }
  return $best
}

foreach setting {lane_band_registers lane_band_slices lane_band_stragglers} {
  if {![info exists $setting]} {
    set $setting {}
  }
}
# A later round, after the next global placement, boxes the stragglers that drifted out once more.
if {![info exists lane_band_round]} {
  set lane_band_round 0
}
incr lane_band_round
set lane_band_boxed 0
if {![info exists lane_band_recursions]} {
  set lane_band_recursions {}
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set top [expr {[$core yMax] - $lane * $band}]
  set bottom [expr {$top - $band}]
  # Recursions: metrics, control and add-compare-select in one region, with room for a spare group
  foreach unit $lane_band_recursions {
    if {$lane_band_round > 1} break
    set prefix "gen_lane\\\[$lane\\\].u_lane.$unit"
    set metrics [lmap cell [get_cells -quiet -filter "is_sequential == 1" "$prefix.$lane_band_recursion_metrics"] {sta::sta_to_db_inst $cell}]
    if {![llength $metrics]} {
      error "lane band: no metric registers of $unit in lane $lane"
    }
    set control {}
    foreach pattern $lane_band_recursion_control {
      foreach cell [get_cells -quiet -filter "is_sequential == 1" "$prefix.$pattern"] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst getGroup] eq "NULL"} {
          lappend control $inst
        }
      }
    }
    set logic [lane_band_cone $metrics [expr {[info exists lane_band_recursion_depth] ? $lane_band_recursion_depth : 1000000}]]
    set members [concat $metrics $control $logic]
    set kind [lane_band_hole_kind "$unit.$lane_band_recursion_metrics"]
    set area [expr {[lane_band_area $members] + ($kind ne "" ? [lane_band_hole_area] : 0.0)}]
    # The logic may keep empty sites beside each cell, so that its wires find room in the region; the region counts them.
    if {[info exists lane_band_recursion_padding] && $lane_band_recursion_padding > 0} {
      set_placement_padding -instances [lmap inst $logic {sta::db_inst_to_sta $inst}] \
        -left $lane_band_recursion_padding -right $lane_band_recursion_padding
      set site [[[lindex [$block getRows] 0] getSite] getWidth]
      foreach inst $logic {
        set area [expr {$area + 2.0 * $lane_band_recursion_padding * $site * [[$inst getMaster] getHeight]}]
      }
    }
    # A region as wide as lane_band_recursion_aspect times its height, so that it leaves room in the channel
    set aspect [expr {[info exists lane_band_recursion_aspect] ? $lane_band_recursion_aspect : 1.0}]
    set half_y [expr {0.5 * sqrt($area / $lane_band_recursion_density / $aspect)}]
    set half_x [expr {$half_y * $aspect}]
    lassign [lane_band_centre $metrics] x y
    set best [lane_band_place $x $y $half_x $half_y $bottom $top]
    if {$best eq ""} {
      error "lane band: no room for the recursion of $unit in lane $lane"
    }
    lassign $best distance x y
    set name band_lane${lane}_recursion_$unit
    lane_band_region $name $members [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
    if {$kind ne ""} {
      lane_band_hole $kind $lane $name $x $y [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
    }
    incr lane_band_boxed
    puts [format "lane band: lane %d recursion of %s, %d metric and %d control registers and %d cells of logic, %.0f um2 of cells, held in %s, %.0f x %.0f um at (%.0f, %.0f), %.0f um from the metrics" \
      $lane $unit [llength $metrics] [llength $control] [llength $logic] [expr {[lane_band_area $members] / double($dbu) / $dbu}] \
      $name [expr {2 * $half_x / $dbu}] [expr {2 * $half_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / double($dbu)}]]
  }
  foreach kind {slice box straggler} patterns [list $lane_band_slices $lane_band_registers $lane_band_stragglers] {
    if {$lane_band_round > 1 && $kind ne "straggler"} continue
    foreach pattern $patterns {
      set members [lane_band_members $lane $pattern]
      if {[llength $members] == 0} {
        error "lane band: no registers match $pattern in lane $lane"
      }
      set limit [expr {$kind eq "straggler" ? $lane_band_straggler * $dbu : 0}]
      set outside {}
      foreach inst $members {
        if {[lane_band_outside $inst $bottom $top] > $limit} {
          lappend outside $inst
        }
      }
      if {[llength $outside] == 0} continue
      set name band${lane_band_round}_lane${lane}_${kind}_[regsub -all {[^A-Za-z0-9]+} $pattern _]
      incr lane_band_boxed
      if {$kind eq "slice"} {
        lassign [lane_band_centre $members] x y
        set half [expr {$lane_band_slice * $dbu}]
        # The slice keeps clear of the regions made before, the SISO control boxes among them.
        set found ""
        for {set offset 0} {$offset < [$core dx] && $found eq ""} {incr offset [expr {int($row_height)}]} {
          foreach cx [list [expr {$x + $offset}] [expr {$x - $offset}]] {
            set cx [expr {min(max($cx, [$core xMin] + $half), [$core xMax] - $half)}]
            if {$found eq "" && [lane_band_regions_over [expr {$cx - $half}] $bottom [expr {$cx + $half}] $top] == 0} {
              set found $cx
            }
          }
        }
        if {$found eq ""} {
          error "lane band: no room for $name"
        }
        set x $found
        lane_band_region $name $members [expr {$x - $half}] [expr {$bottom + $row_height}] [expr {$x + $half}] \
          [expr {$top - $row_height}]
      } else {
        if {$kind eq "straggler"} {
          set members $outside
        }
        lassign [lane_band_centre $members] x y
        set hole_kind [expr {$kind eq "box" ? [lane_band_hole_kind $pattern] : ""}]
        set hole_area [expr {$hole_kind ne "" ? [lane_band_hole_area] : 0.0}]
        set half [expr {max(0.5 * sqrt(([lane_band_area $members] + $hole_area) / $lane_band_density), $lane_band_box_min * $dbu)}]
        # A register box may be wider than high (lane_band_box_aspect), so that the wires that leave it by its long
        # edges cross more gcells.
        set half_x $half
        set half_y $half
        if {$kind eq "box" && [info exists lane_band_box_aspect]} {
          set half_y [expr {$half / sqrt($lane_band_box_aspect)}]
          set half_x [expr {$half_y * $lane_band_box_aspect}]
        }
        set x [expr {min(max($x, [$core xMin] + $half_x), [$core xMax] - $half_x)}]
        set y [expr {min(max($y, $bottom + $half_y + $row_height), $top - $half_y - $row_height)}]
        # Of the places in the band where macros, their halos and other regions leave the box room, the nearest
        set step [expr {10 * $row_height}]
        set best ""
        set margin [expr {max($row_height, ([info exists lane_band_margin] ? $lane_band_margin : 0) * $dbu)}]
        for {set cy [expr {$bottom + $half_y + $margin}]} {$cy <= $top - $half_y - $margin} {set cy [expr {$cy + $step}]} {
          for {set cx [expr {[$core xMin] + $half_x}]} {$cx <= [$core xMax] - $half_x} {set cx [expr {$cx + $step}]} {
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {[lane_band_blocked [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]] <= 0.05} {
              set best [list $distance $cx $cy]
            }
          }
        }
        if {$best eq ""} {
          error "lane band: no room for $name"
        }
        lassign $best distance x y
        lane_band_region $name $members [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
        if {$hole_kind ne ""} {
          lane_band_hole $hole_kind $lane $name $x $y [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
        }
      }
      set region_box [lindex [[$block findRegion $name] getBoundaries] 0]
      puts [format "lane band: lane %d %s %s, %d registers were outside; %d held in %s, (%.0f, %.0f) to (%.0f, %.0f)" \
        $lane $kind $pattern [llength $outside] [llength $members] $name [expr {[$region_box xMin] / double($dbu)}] \
        [expr {[$region_box yMin] / double($dbu)}] [expr {[$region_box xMax] / double($dbu)}] [expr {[$region_box yMax] / double($dbu)}]]
    }
  }
}

# In the later round each spare group's hole moves to the centroid of its registers, as the placement left them, inside
# their region, and the next placement fills round it.
if {$lane_band_round > 1 && [info exists spare_holes]} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach {kind pattern} $spare_holes {
      set property [odb::dbStringProperty_find $block spare_hole_${kind}_lane$lane]
      if {$property eq "NULL"} continue
      set region_name [lindex [$property getValue] 0]
      set region [$block findRegion $region_name]
      if {$region eq "NULL"} {
        error "lane band: no region $region_name for the hole of spare_${kind}_lane$lane"
      }
      set box [lindex [$region getBoundaries] 0]
      set flops [lmap cell [get_cells -filter "is_sequential == 1" "gen_lane\\\[$lane\\\].u_lane.$pattern"] {sta::sta_to_db_inst $cell}]
      lassign [lane_band_centre $flops] x y
      set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      lane_band_hole $kind $lane $region_name $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr lane_band_boxed
    }
  }
}
