# Spare cells, pin changes and function search of the metal-only respins after A1
# The caller has read the database and set block, dbu and eco_name.

# A load further than this from its driver is fed through a spare buffer beside the driver.
set buffer_reach 250.0

# The kit's Liberty allows 8 loads a driver, and sign-off holds every net to it.
set max_fanout 8

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

set changed_nets {}
set used_cells {}

proc mark_changed {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$::eco_name: no instance $name"
  }
  return $inst
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Q net of a register, whatever reset and enable synthesis gave it
# The kit's scan flop only resets, so a register that is set at reset holds its complement: its Q net is marked
# inverted, and only function searches read it.
proc q_net {name} {
  foreach suffix {{} {$_DFF_PP0_} {$_DFFE_PP0P_} {$_DFFE_PP_} {$_DFF_P_} {$_DFF_PP1_} {$_DFFE_PP1P_}} {
    set inst [$::block findInst $name$suffix]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm Q] getNet]
      set ::inverted($net) [string match {*PP1*} $suffix]
      return $net
    }
  }
  error "$::eco_name: no register $name"
}

proc plain_q_net {name} {
  set net [q_net $name]
  if {$::inverted($net)} {
    error "$::eco_name: register $name holds its complement"
  }
  return $net
}

# Pin changes
# Kept cells and nets carry dont_touch from the flow, which blocks connect; it is lifted for the change and set again.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list $old $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
      mark_changed $other
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touched
  if {[lsearch -exact $::used_cells $inst] < 0} {
    lappend ::used_cells $inst
  }
}

# Spare groups
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]} continue
  if {[regexp "^(${spare_prefix}.*)_(\\d+)_" [$inst getName] -> group index]} {
    lappend spare_members($group) [list $index $inst]
  }
}

# Spare outputs that earlier wires shut in
# The router ran wires freely over the unconnected spare outputs. Where Metal2 wires or Via1 cuts of other nets lie on
# every Metal2 track over such a pin, the router finds no access point to it with the other wires held, so that spare
# is passed over. A track is taken where foreign shapes within 0.3 um of it span the pin's height.
set bin_size 20.0
set track_grid [$block findTrackGrid [[$block getTech] findLayer Metal2]]
set track_x [$track_grid getGridX]
set track_origin [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - $track_origin}]
set clearance [expr {int(0.3 * $dbu)}]
foreach group [array names spare_members] {
  foreach member $spare_members($group) {
    set inst [lindex $member 1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set pin [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set pin_shapes($inst) {}
      for {set x [expr {int([$box xMin] / $dbu / $bin_size)}]} {$x <= int([$box xMax] / $dbu / $bin_size)} {incr x} {
        for {set y [expr {int([$box yMin] / $dbu / $bin_size)}]} {$y <= int([$box yMax] / $dbu / $bin_size)} {incr y} {
          lappend pin_bins($x,$y) $pin
        }
      }
    }
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
    } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    set bin "[expr {int([$shape xMin] / $dbu / $bin_size)}],[expr {int([$shape yMin] / $dbu / $bin_size)}]"
    if {![info exists pin_bins($bin)]} continue
    foreach pin $pin_bins($bin) {
      lassign $pin inst x0 y0 x1 y1
      if {[$shape xMin] < $x1 + $clearance && [$shape xMax] > $x0 - $clearance && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        lappend pin_shapes($inst) [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
}
set shut_in [dict create]
foreach group [array names spare_members] {
  foreach member $spare_members($group) {
    set inst [lindex $member 1]
    if {![info exists pin_shapes($inst)]} continue
    set box [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getBBox]
    set free 0
    set first [expr {int(ceil(double([$box xMin] - $track_origin) / $track_pitch))}]
    for {set track $first} {$track_origin + $track * $track_pitch <= [$box xMax]} {incr track} {
      set x [expr {$track_origin + $track * $track_pitch}]
      set spans {}
      foreach span $pin_shapes($inst) {
        lassign $span left right bottom top
        if {$left < $x + $clearance && $right > $x - $clearance} {
          lappend spans [list [expr {$bottom - $clearance}] [expr {$top + $clearance}]]
        }
      }
      set reach [$box yMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        if {$bottom > $reach} break
        set reach [expr {max($reach, $top)}]
      }
      if {$reach < [$box yMax]} {
        set free 1
      }
    }
    if {!$free} {
      dict set shut_in $inst 1
    }
  }
}
puts "$::eco_name: [dict size $shut_in] spare outputs are shut in by earlier wires"

proc group_members {group} {
  lmap member [lsort -integer -index 0 $::spare_members($group)] {lindex $member 1}
}

proc group_centre {group} {
  location [find_inst ${group}_high_tie]
}

proc is_free {group inst} {
  if {[lsearch -exact $::used_cells $inst] >= 0 || [dict exists $::shut_in $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ![string match "${group}_low_*" [[$iterm getNet] getName]]
        && [[$iterm getNet] getName] ne "${group}_high"} {
      return 0
    }
  }
  return 1
}

proc take_spare {group master} {
  foreach inst [group_members $group] {
    if {[[$inst getMaster] getName] eq $master && [is_free $group $inst]} {
      lappend ::used_cells $inst
      return $inst
    }
  }
  return NULL
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  mark_changed $net
  return $net
}

# Connects the inputs of a spare gate and gives its output a new net. An input named "high" or "low" goes to the
# group's tie cells.
proc wire_gate {group inst connections name} {
  foreach {pin net} $connections {
    if {$net eq "low"} {
      set net [[$inst findITerm $pin] getNet]
      if {![string match "${group}_low_*" [$net getName]]} {
        error "$::eco_name: [$inst getName]/$pin is not tied low"
      }
      continue
    }
    if {$net eq "high"} {
      move_pin $inst $pin [$::block findNet ${group}_high]
    } else {
      connect_load $net $inst $pin ${name}_[string tolower $pin]
    }
  }
  set output [new_net $name]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch $touched
  return $output
}

# Inverters from any spare that can serve as one, the plain ones first
set inverters {
  sg13g2_inv_1 {A @}
  sg13g2_inv_4 {A @}
  sg13g2_o21ai_1 {A1 @ A2 @ B1 high}
  sg13g2_mux2_1 {S @ A0 high A1 low}
  sg13g2_xor2_1 {A @ B high}
  sg13g2_a21oi_1 {A1 @ A2 @ B1 low}
  sg13g2_nand2_1 {A @ B @}
  sg13g2_nor2_1 {A @ B @}
}

proc invert {group net name} {
  foreach {master pins} $::inverters {
    set inst [take_spare $group $master]
    if {$inst ne "NULL"} {
      return [wire_gate $group $inst [string map [list @ $net] $pins] $name]
    }
  }
  error "$::eco_name: $group has no spare left to invert $name"
}

# The nearest spare group to a point that still has a free buffer
proc spare_buffer {x y} {
  set best {}
  foreach group [array names ::spare_members] {
    lappend best [list [distance [group_centre $group] [list $x $y]] $group]
  }
  foreach candidate [lsort -real -index 0 $best] {
    set group [lindex $candidate 1]
    foreach master {sg13g2_buf_2 sg13g2_buf_4} {
      set inst [take_spare $group $master]
      if {$inst ne "NULL"} {
        return [list $group $inst]
      }
    }
  }
  error "$::eco_name: no spare buffer left"
}

# Connects a load pin to a net. A load out of reach of the driver gets a buffer from the spare group nearest the
# driver, so that the long wire does not slow the paths that the net already has.
proc connect_load {net inst pin name} {
  set source [driver $net]
  if {$source ne "NULL"} {
    set from [location [$source getInst]]
    if {[distance $from [location $inst]] > $::buffer_reach} {
      set taps [expr {[info exists ::tap_nets($net)] ? $::tap_nets($net) : "NULL"}]
      if {$taps eq "NULL"} {
        if {[load_count $net] >= $::max_fanout} {
          error "$::eco_name: [$net getName] already drives $::max_fanout loads, so $name can't tap it"
        }
        lassign [spare_buffer {*}$from] group buffer
        set taps [wire_gate $group $buffer [list A $net] ${name}_buffered]
        set ::tap_nets($net) $taps
        puts "$::eco_name: $name buffered by [$buffer getName]"
      }
      set net $taps
    }
  }
  if {[load_count $net] >= $::max_fanout} {
    error "$::eco_name: [$net getName] already drives $::max_fanout loads, so $name can't join it"
  }
  move_pin $inst $pin $net
}

# Nets of existing logic, found by function
# A net qualifies when its driving cone ends on the given source nets only, and its value on random source values
# equals the wanted function or its complement. The equivalence check proves the final choice.
array set liberty_function {}

proc function_of {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::liberty_function($master)]} {
    set template {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set port [lindex [get_lib_pins $master/[$mterm getName]] 0]
        set template [string map {* & + |} [get_property $port function]]
      }
    }
    set ::liberty_function($master) $template
  }
  return $::liberty_function($master)
}

proc net_value {net} {
  if {[info exists ::known($net)]} {
    return $::known($net)
  }
  set source [driver $net]
  set inst [$source getInst]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [net_value [$iterm getNet]]
    }
  }
  set pins [lsort -stride 2 -index 0 -decreasing $pins]
  set ::known($net) [expr [string map $pins [function_of $inst]]]
}

proc cone_nets {sources depth} {
  set inside [dict create]
  foreach net $sources {
    dict set inside $net 1
  }
  set frontier $sources
  set found {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set output [output_net $inst]
        if {$output eq "NULL" || [dict exists $inside $output] || [function_of $inst] eq ""} continue
        set closed 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ![dict exists $inside [$input getNet]]} {
            set closed 0
          }
        }
        if {$closed} {
          dict set inside $output 1
          lappend next $output
          lappend found $output
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Returns {net polarity}, polarity 1 where the net equals the function and 0 where it is the complement. Among the
# nets that qualify, the one whose driver lies nearest to the point is taken, unless it already drives as many loads
# as its driver may have.
proc find_function {what sources function point} {
  set candidates [cone_nets [dict values $sources] 16]
  foreach net $candidates {
    set agree($net) {}
  }
  expr {srand(1)}
  for {set vector 0} {$vector < 64} {incr vector} {
    array unset ::known
    set values [dict create]
    dict for {name net} $sources {
      set bit [expr {int(rand() * 2)}]
      dict set values $name $bit
      set ::known($net) [expr {$bit ^ $::inverted($net)}]
    }
    set wanted [dict with values {expr $function}]
    foreach net [array names agree] {
      set match [expr {[net_value $net] == $wanted}]
      if {$agree($net) eq ""} {
        set agree($net) $match
      } elseif {$agree($net) != $match} {
        unset agree($net)
      }
    }
  }
  set best {}
  foreach net [array names agree] {
    set full [expr {[load_count $net] >= $::max_fanout}]
    lappend best [list $full [distance [location [[driver $net] getInst]] $point] $net $agree($net)]
  }
  if {[llength $best] == 0} {
    error "$::eco_name: no net computes $what"
  }
  lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $best]] 0] full gap net polarity
  puts [format "$::eco_name: %s is %s%s (%d nets qualify)" $what [expr {$polarity ? "" : "not "}] [$net getName] [llength $best]]
  list $net $polarity
}

# A found net in the polarity wanted, through a spare inverter where it has the other one
proc polarity {group found wanted name} {
  lassign $found net polarity
  if {$polarity == $wanted} {
    return $net
  }
  invert $group $net $name
}
