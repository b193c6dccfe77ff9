# SISO control beside its datapath
# The token pipeline of each SISO runs from lane control, which the configuration bus holds in the west strip, to the
# add-compare-select, and the placer spreads it along the way. Its registers are kept in a box around the recursion
# found by the first global placement, and the cells are placed again from where they stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach unit {u_inner u_outer} {
    set path "gen_lane\\\[$lane\\\].u_lane.$unit"
    set x 0.0
    set y 0.0
    set metrics [get_cells -filter "is_sequential == 1" $path.state_metric*]
    foreach cell $metrics {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $metrics]}]
    set y [expr {$y / [llength $metrics]}]
    set members {}
    foreach pattern $siso_control_flops {
      foreach cell [get_cells -filter "is_sequential == 1" $path.$pattern] {
        lappend members [sta::sta_to_db_inst $cell]
      }
    }

    # With a fill density given, the box is only as large as its registers need, so that the placer keeps no
    # empty square around them.
    set reach_um $siso_control_reach
    if {[info exists siso_control_density]} {
      set area 0.0
      foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      }
      set reach_um [expr {min($siso_control_reach, 0.5 * sqrt($area / $siso_control_density))}]
    }
    set reach [expr {int($reach_um * $dbu)}]

    # With lane bands, the box stays inside its lane's band.
    if {[info exists lane_band_registers]} {
      set core [$block getCoreArea]
      set band [expr {([$core yMax] - [$core yMin]) / double($lane_count)}]
      set top [expr {[$core yMax] - $lane * $band}]
      set y [expr {min(max($y, $top - $band + $reach), $top - $reach)}]
    }

    set region [odb::dbRegion_create $block control_lane${lane}_$unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($x) - $reach}] [expr {int($y) - $reach}] [expr {int($x) + $reach}] [expr {int($y) + $reach}]
    set group [odb::dbGroup_create $region control_lane${lane}_$unit]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "siso control: lane %d %s, %d registers kept within %.0f um of (%.0f, %.0f)" \
      $lane $unit [llength $members] $reach_um [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
