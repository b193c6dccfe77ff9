# Lane band pull: each register of lane_band_stragglers that lies more than lane_band_pull um outside its lane's band
# after the last global placement moves, at the same x, to one row inside the band's nearest edge, where the legalizer
# that follows places it. The third placement of E0 took a lane control register that the second round had left within
# reach 291 um outside lane 0's band (run r20).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / double($lane_count)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pulled 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set top [expr {[$core yMax] - $lane * $band}]
  set bottom [expr {$top - $band}]
  foreach pattern $lane_band_stragglers {
    foreach cell [get_cells -quiet -filter "is_sequential == 1" "gen_lane\\\[$lane\\\].u_lane.$pattern"] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst getPlacementStatus] ni {PLACED NONE}} continue
      set box [$inst getBBox]
      set out [expr {max($bottom - [$box yMin], [$box yMax] - $top)}]
      if {$out <= $lane_band_pull * $dbu} continue
      lassign [$inst getLocation] x y
      if {[$box yMax] > $top} {
        set y [expr {int($top - 2 * $row_height)}]
      } else {
        set y [expr {int($bottom + $row_height)}]
      }
      $inst setLocation $x $y
      incr pulled
      puts [format "lane band pull: %s from %.0f um outside lane %d's band" [$inst getName] [expr {$out / double($dbu)}] $lane]
    }
  }
}
puts "lane band pull: $pulled registers pulled into their bands"
