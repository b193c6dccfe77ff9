# Edge flops beside their pins: every register that meets a port of the interfaces in edge_flop_ports on its net is
# placed at the core edge, edge_flop_offset um inside it, in the row within edge_flop_rows rows of its pin where it
# lands nearest, and held there (FIRM) through the flow, since timing repair after the tree would otherwise move an
# output register towards its logic (run r18).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set offset [expr {int($edge_flop_offset * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_flops {}
set taken [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set wanted 0
  foreach pattern $edge_flop_ports {
    if {[string match $pattern $port]} {
      set wanted 1
    }
  }
  if {!$wanted} continue
  lassign [$bterm getFirstPinLocation] found px py
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match *dfrbp* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    # Of the edge rows within edge_flop_rows rows of the pin, the one where the register lands nearest to it
    set row ""
    set best 0
    set width [[$inst getMaster] getWidth]
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {!($px <= [$core xMin] ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])} continue
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$dy > $edge_flop_rows * [$box dy]} continue
      set key [$box yMin]
      set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
      if {$row eq "" || $used + $dy < $best} {
        set row $candidate
        set best [expr {$used + $dy}]
      }
    }
    if {$row eq ""} {
      error "edge flops: no row at the edge beside port $port"
    }
    set key [[$row getBBox] yMin]
    set used [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    if {$px <= [$core xMin]} {
      set x [expr {[$core xMin] + $offset + $used}]
    } else {
      set x [expr {[$core xMax] - $offset - $used - $width}]
    }
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    dict set taken $key [expr {$used + $width + $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $key
    $inst setPlacementStatus FIRM
    lappend edge_flops $inst
    puts [format "edge flop: %s at (%.2f, %.2f) for port %s at (%.2f, %.2f)" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$key / double($dbu)}] $port [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  }
}
puts "edge flops: [llength $edge_flops] held beside their pins"
