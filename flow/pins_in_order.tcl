# Pins in a reference layout's order
# A derivative in its own outline keeps every signal pin on the reference's edge and in its order along that edge, so
# that the chip's buses keep their pattern. Each edge's pins keep the reference's steps between neighbours, and where
# an edge's region is shorter than the reference's run, only the wide gaps between groups are narrowed.
set dbu [$block getDbUnitsPerMicron]
set reference [open $::env(PIN_ORDER_DEF)]
set reference_pins {}
set name ""
while {[gets $reference line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
    set reference_width [expr {($die_x1 - $die_x0) / double($dbu)}]
    set reference_height [expr {($die_y1 - $die_y0) / double($dbu)}]
    continue
  }
  if {[regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> pin special]} {
    set name [expr {$special eq "" ? $pin : ""}]
    continue
  }
  if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set pin_layer $layer
    set pin_box [list $x0 $y0 $x1 $y1]
  }
  if {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    lassign $pin_box x0 y0 x1 y1
    lappend reference_pins [list $name $pin_layer [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
      [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
    set name ""
  }
}
close $reference

# Reference pins by edge, in order along it
set edges {}
foreach pin $reference_pins {
  lassign $pin name layer width height x y
  set distances [list west $x east [expr {$reference_width - $x}] south $y north [expr {$reference_height - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  dict lappend edges $edge $pin
}

# Macro row ends, which bound the register and test pins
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
set middle_y [expr {$core_margin_y + $core_height / 2}]
set regions [dict create \
  west [list $core_margin_y [expr {$die_height - $core_margin_y}]] \
  east [list $core_margin_y [expr {$die_height - $core_margin_y}]] \
  south [list $core_margin_x [expr {$llr_row_start - $macro_halo}]] \
  north [list [expr {$observation_row_end + $macro_halo}] [expr {$die_width - $core_margin_x}]]]

set pin_count 0
dict for {edge pins} $edges {
  set vertical [expr {$edge in {west east}}]
  set along [expr {$vertical ? 5 : 4}]
  set pins [lsort -real -index $along $pins]
  set pitch [expr {$vertical ? $track_pitch_y : $track_pitch_x}]
  lassign [dict get $regions $edge] low high

  # Steps between neighbours, the wide ones narrowed where the run is longer than the region
  set steps {}
  foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
    lappend steps [expr {[lindex $next $along] - [lindex $previous $along]}]
  }
  set narrow 0.0
  set wide 0.0
  foreach step $steps {
    if {$step > $pin_gap_limit} {
      set wide [expr {$wide + $step}]
    } else {
      set narrow [expr {$narrow + $step}]
    }
  }
  set room [expr {$high - $low - 2 * $pitch}]
  set scale [expr {($narrow + $wide <= $room || $wide == 0.0) ? 1.0 : max(0.0, ($room - $narrow) / $wide)}]
  set offsets [list 0.0]
  set offset 0.0
  foreach step $steps {
    set step [expr {$step > $pin_gap_limit ? max($pin_gap_limit, $step * $scale) : $step}]
    set offset [expr {$offset + round($step / $pitch) * $pitch}]
    lappend offsets $offset
  }
  set run [lindex $offsets end]

  # Anchor: a named group centred on the middle of the die, the first pin's or the last pin's distance from the corner
  lassign [dict get $pin_anchors $edge] anchor pattern
  switch $anchor {
    centre {
      set sum 0.0
      set count 0
      foreach pin $pins offset $offsets {
        if {[string match $pattern [lindex $pin 0]]} {
          set sum [expr {$sum + $offset}]
          incr count
        }
      }
      set start [expr {$middle_y - $sum / $count}]
    }
    first {
      set start [lindex $pins 0 $along]
    }
    last {
      set reference_end [expr {$vertical ? $reference_height : $reference_width}]
      set end [expr {$vertical ? $die_height : $die_width}]
      set start [expr {$end - ($reference_end - [lindex $pins end $along]) - $run}]
    }
  }
  set start [expr {min(max($start, $low + $pitch), $high - $pitch - $run)}]
  set start [expr {round($start / $pitch) * $pitch}]
  if {$run > $high - $low} {
    error "pins: the $edge edge's [llength $pins] pins need [format %.2f $run] um, the region has [format %.2f [expr {$high - $low}]]"
  }

  foreach pin $pins offset $offsets {
    lassign $pin name layer width height x y
    switch $edge {
      west { set location [list $x [expr {$start + $offset}]] }
      east { set location [list [expr {$die_width - ($reference_width - $x)}] [expr {$start + $offset}]] }
      south { set location [list [expr {$start + $offset}] $y] }
      north { set location [list [expr {$start + $offset}] [expr {$die_height - ($reference_height - $y)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
    incr pin_count
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um, wide gaps at %.2f of the reference's" [llength $pins] $edge \
    $start [expr {$start + $run}] $scale]
}
puts "pins: $pin_count placed in the order of $::env(PIN_ORDER_DEF)"
