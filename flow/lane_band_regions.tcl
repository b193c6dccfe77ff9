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
# A box stands clear of macros, their halos and earlier regions, and lane_band_margin um (if given) inside the band's
# edges.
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
    foreach flop $::siso_control_flops {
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
set lane_band_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$macro_halo * $dbu}]
    lappend lane_band_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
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
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set top [expr {[$core yMax] - $lane * $band}]
  set bottom [expr {$top - $band}]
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
        set half [expr {max(0.5 * sqrt([lane_band_area $members] / $lane_band_density), $lane_band_box_min * $dbu)}]
        set x [expr {min(max($x, [$core xMin] + $half), [$core xMax] - $half)}]
        set y [expr {min(max($y, $bottom + $half + $row_height), $top - $half - $row_height)}]
        # Of the places in the band where macros, their halos and other regions leave the box room, the nearest
        set step [expr {10 * $row_height}]
        set best ""
        set margin [expr {max($row_height, ([info exists lane_band_margin] ? $lane_band_margin : 0) * $dbu)}]
        for {set cy [expr {$bottom + $half + $margin}]} {$cy <= $top - $half - $margin} {set cy [expr {$cy + $step}]} {
          for {set cx [expr {[$core xMin] + $half}]} {$cx <= [$core xMax] - $half} {set cx [expr {$cx + $step}]} {
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {[lane_band_blocked [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] <= 0.05} {
              set best [list $distance $cx $cy]
            }
          }
        }
        if {$best eq ""} {
          error "lane band: no room for $name"
        }
        lassign $best distance x y
        lane_band_region $name $members [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      }
      puts [format "lane band: lane %d %s %s, %d registers were outside; %d held in %s" $lane $kind $pattern \
        [llength $outside] [llength $members] $name]
    }
  }
}
