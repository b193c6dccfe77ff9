# Read capture flops beside their SRAM's output pins: every register whose D pin an output pin of a macro of
# read_flop_masters drives directly is placed before global placement in front of the macro's pin edge, beyond its
# halo and its mouth (macro_mouth_blockage), at the pin's x, in the one of read_flop_rows rows nearest the edge where it
# does not meet its neighbour, and held there (FIRM) through the flow. Left to the placer, the registers of one macro
# stood up to 290 um from their pins along the strip, and their reads went through chains of four buffers (run r20).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set mouth [expr {[info exists macro_mouth_blockage] ? [lindex $macro_mouth_blockage 0] : 0.0}]
set gap [expr {int(($macro_halo + $mouth) * $dbu)}]
set rows [$block getRows]
set read_flops {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $read_flop_masters} continue
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] ne "R0"}]
  # Rows beyond the gap, nearest the pin edge first
  set edge [expr {$north ? [$box yMax] + $gap : [$box yMin] - $gap}]
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
    if {$north ? [$row_box yMin] < $edge : [$row_box yMax] > $edge} continue
    lappend candidates [list [expr {abs([$row_box yMin] - $edge)}] $row]
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$read_flop_rows - 1}]]
  if {[llength $candidates] < $read_flop_rows} {
    error "read flops: fewer than $read_flop_rows rows in front of [$macro getName]"
  }
  # Capture registers with their pins' x, in order along the edge
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$load getMTerm] getName] ne "D"} continue
      if {![string match *dfrbp* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
      lappend flops [list $pin_x $inst]
      # The read net keeps its one wire: repairs put chains of three buffers and two inverters on these nets, about
      # 0.45 ns of a read that has 0.46 ns beyond the macro's own (run r20).
      if {[info exists read_flop_keep_nets] && $read_flop_keep_nets} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  set last {}
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    # The nearest row where it stands at its pin; else the row where it moves least along the edge
    set choice ""
    foreach candidate $candidates {
      set row [lindex $candidate 1]
      set key [[$row getBBox] yMin]
      set end [expr {[dict exists $last $key] ? [dict get $last $key] : -1}]
      set shift [expr {max(0, $end - $x)}]
      if {$choice eq "" || $shift < [lindex $choice 0]} {
        set choice [list $shift $row $key]
      }
      if {$shift == 0} break
    }
    lassign $choice shift row key
    set x [expr {$x + $shift}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $key
    $inst setPlacementStatus FIRM
    dict set last $key [expr {$x + $width + $site_width}]
    lappend read_flops $inst
  }
  puts [format "read flops: %s, %d capture registers in front of its pins" [$macro getName] [llength $flops]]
}
puts "read flops: [llength $read_flops] held beside their macros' output pins"
