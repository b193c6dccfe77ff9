# Clock gates of their own for the slow SRAMs
# The 512-word macros ask for a clock ahead of their capture flops' (flow/macro_schedule.tcl). Where they share their
# lane's clock gate with the lane's registers, the tree can only give them that lead by delaying every register behind
# the gate. Here each such gate gets a copy beside the macros, with the same clock, enable and test enable, which clocks
# only them; the tree then reaches the copy early on a branch of its own, and the registers keep the tree's own latency.
#   macro_gate_masters  masters of the macros so clocked
#   macro_gate_suffix   appended to the gate's name for its copy, and to its output net's name

# Before the tree: the copies
proc macro_gates_copy {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_gate_pins {}
  set ::macro_gate_copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_gate_masters} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
      set driver ""
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
        error "macro gates: [$inst getName]/$name is not driven by a clock gate"
      }
      dict lappend macro_gate_pins [$driver getName] $iterm
    }
  }
  dict for {gate_name pins} $macro_gate_pins {
    set gate [$block findInst $gate_name]
    set copy [odb::dbInst_create $block [$gate getMaster] ${gate_name}$::macro_gate_suffix]
    lappend ::macro_gate_copies [$copy getName]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net_name "[[[$gate findITerm GCLK] getNet] getName]$::macro_gate_suffix"
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    # The copy stands at the centre of its macros' clock pins.
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    $copy setLocation [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]
    $copy setPlacementStatus PLACED
    puts [format "macro gates: %s copied as %s for %d clock pins, at (%.0f, %.0f)" $gate_name [$copy getName] \
      [llength $pins] [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  }
  if {![llength $::macro_gate_copies]} {
    error "macro gates: no macro of $::macro_gate_masters found"
  }
}

# After the tree: each copy's clock comes from the root by a line of repeaters of its own
# The tree balances the copies with every other gate. So that their macros lead their capture flops by the lead asked,
# each copy's clock input leaves its place in the tree and is fed from the root net, ahead of every gate, whose arrival
# with a line of repeaters from there to the copy comes nearest to that lead. The copy's own branch to its macros stays
# as the tree built it.
#   macro_gate_lead     lead aimed at, ns, at the slow corner, midway between the least and the greatest of the copy's
#                       macros, each over the mean arrival of its own capture flops
#   macro_gate_repeater master of the repeaters
#   macro_gate_spacing  greatest distance between repeaters, um
#   macro_gate_tries    root nets tried for each copy before the nearest lead is kept

if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}

proc macro_gate_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 6 $pin
  }
  if {[regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc macro_gate_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc macro_gate_pin {inst name} {
  get_pins "[get_full_name [sta::db_inst_to_sta $inst]]/$name"
}

# Load pins of the root's nets, ahead of every gate, where the clock is in phase
proc macro_gate_root_nets {} {
  set block [ord::get_db_block]
  set result {}
  set frontier [list [list [[$block findBTerm clk] getNet] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        # Each load pin of the net is a place where a line may start.
        # Not on the port's own net, nor on another copy's line, which is kept as it is
        if {!$inverted && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
          lappend result [list $net $inst [[$iterm getMTerm] getName]]
        }
        set master [[$inst getMaster] getName]
        set inverter [string match sg13g2_inv* $master]
        if {!$inverter && ![string match sg13g2_buf* $master]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      }
    }
    set frontier $next
  }
  return $result
}

# Midway between the least and the greatest lead of a copy's macros: each macro's mean clock arrival against the mean
# arrival of its capture flops
proc macro_gate_mid {macros capture_means} {
  set leads {}
  dict for {name pins} $macros {
    set times [lmap pin $pins {macro_gate_arrival $pin}]
    lappend leads [expr {[dict get $capture_means $name] - [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  expr {([tcl::mathfunc::max {*}$leads] + [tcl::mathfunc::min {*}$leads]) / 2}
}

# A line of repeaters from a root net to a copy's clock input, x first and then y: the first beside the load pin where
# it starts, so that the root net gains little wire, the others evenly along the way
proc macro_gate_line_build {index root copy count} {
  set block [ord::get_db_block]
  set repeater [[ord::get_db] findMaster $::macro_gate_repeater]
  lassign $root net x y
  lassign [macro_gate_centre $copy] copy_x copy_y
  set total [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
  set dx [expr {abs($copy_x - $x)}]
  set previous $net
  for {set k 1} {$k <= $count} {incr k} {
    set inst [odb::dbInst_create $block $repeater "macro_gate_${index}_repeater_$k"]
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "macro_gate_${index}_line_$k"]
    $previous setSigType CLOCK
    [$inst findITerm X] connect $previous
    set along [expr {(double($k) - 1.0) / $count * $total}]
    if {$along <= $dx} {
      set px [expr {$x + ($copy_x > $x ? $along : -$along)}]
      set py $y
    } else {
      set px $copy_x
      set py [expr {$y + ($copy_y > $y ? 1 : -1) * ($along - $dx)}]
    }
    $inst setLocation [expr {int($px)}] [expr {int($py)}]
    $inst setPlacementStatus PLACED
  }
  [$copy findITerm CLK] disconnect
  [$copy findITerm CLK] connect $previous
}

# The line taken off again, the copy's clock input back on the net given
proc macro_gate_line_remove {index copy net} {
  set block [ord::get_db_block]
  [$copy findITerm CLK] disconnect
  for {set k 1} {[set inst [$block findInst "macro_gate_${index}_repeater_$k"]] ne "NULL"} {incr k} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet "macro_gate_${index}_line_$k"]
  }
  [$copy findITerm CLK] connect $net
}

# Least-squares fit of delay = a * repeaters + b * distance to the tries, kept to sensible values; the former values
# where the tries cannot decide
proc macro_gate_fit {samples a b} {
  set saa 0.0
  set sab 0.0
  set sbb 0.0
  set sad 0.0
  set sbd 0.0
  foreach sample $samples {
    lassign $sample count distance delay
    set saa [expr {$saa + $count * $count}]
    set sab [expr {$sab + $count * $distance}]
    set sbb [expr {$sbb + $distance * $distance}]
    set sad [expr {$sad + $count * $delay}]
    set sbd [expr {$sbd + $distance * $delay}]
  }
  set determinant [expr {$saa * $sbb - $sab * $sab}]
  if {[llength $samples] < 2 || abs($determinant) < 1e-9 * max(1.0, $saa * $sbb)} {
    if {$saa > 0} {
      # One try: the repeaters take what the wire at the former rate leaves.
      lassign [lindex $samples end] count distance delay
      return [list [expr {max(0.03, ($delay - $b * $distance) / $count)}] $b]
    }
    return [list $a $b]
  }
  set fitted_a [expr {($sad * $sbb - $sbd * $sab) / $determinant}]
  set fitted_b [expr {($saa * $sbd - $sab * $sad) / $determinant}]
  list [expr {min(0.4, max(0.03, $fitted_a))}] [expr {min(0.002, max(0.0, $fitted_b))}]
}

proc macro_gates_feed {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster $::macro_gate_repeater] eq "NULL"} {
    error "macro gates: no master $::macro_gate_repeater"
  }
  # Delay of a line, ns: per repeater and per micron, fitted to the tries made so far (least squares)
  set per_repeater 0.12
  set per_um 0.0001
  set samples {}
  set index 0
  foreach copy_name $::macro_gate_copies {
    # Places on the root, found again for each copy, since a copy's former branch is taken off
    estimate_parasitics -placement
    set roots {}
    foreach entry [macro_gate_root_nets] {
      lassign $entry net driver pin
      set time [macro_gate_arrival [macro_gate_pin $driver $pin]]
      if {$time eq ""} continue
      lappend roots [list $net {*}[macro_gate_centre $driver] $time]
    }
    if {![llength $roots]} {
      error "macro gates: no root net carries the clock in phase"
    }
    set copy [$block findInst $copy_name]
    set out_net [[$copy findITerm GCLK] getNet]
    # The copy's macros, each with its clock pins and the capture flops of its reads
    set macro_pins {}
    set macros {}
    set subtree [list $out_net]
    while {[llength $subtree]} {
      set next {}
      foreach net $subtree {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            set pin [macro_gate_pin $inst [[$iterm getMTerm] getName]]
            lappend macro_pins $pin
            dict lappend macros [$inst getName] $pin
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set subtree $next
    }
    set capture_means {}
    set flop_count 0
    dict for {name pins} $macros {
      set flop_pins {}
      set inst [$block findInst $name]
      foreach output [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        foreach end [all_fanout -from $output -endpoints_only -flat] {
          if {[catch {get_cells -of_objects $end} cell] || $cell eq "" || ![get_property $cell is_sequential]} continue
          if {[get_property $cell is_macro]} continue
          foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
              dict set flop_pins [get_full_name $pin] $pin
            }
          }
        }
      }
      set times {}
      dict for {flop pin} $flop_pins {
        set time [macro_gate_arrival $pin]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        error "macro gates: $name has no clocked capture flops"
      }
      dict set capture_means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      incr flop_count [llength $times]
    }
    if {![llength $macro_pins]} {
      error "macro gates: $copy_name has no macros"
    }
    set clock_pin [macro_gate_pin $copy CLK]
    set before [macro_gate_arrival $clock_pin]
    # Midway between the least and the greatest lead of the copy's macros, each over its own capture flops
    set mid [macro_gate_mid $macros $capture_means]
    set wanted [expr {$before + $mid - $::macro_gate_lead}]
    lassign [macro_gate_centre $copy] copy_x copy_y
    set tree_net [[$copy findITerm CLK] getNet]

    set best ""
    set tried {}
    for {set try 0} {$try < $::macro_gate_tries} {incr try} {
      set choice ""
      # A line may have up to three repeaters more than its length needs, which delay an early root net.
      foreach root $roots {
        lassign $root net x y time
        set distance [expr {(abs($x - $copy_x) + abs($y - $copy_y)) / double($dbu)}]
        set least [expr {max(1, int(ceil($distance / $::macro_gate_spacing)))}]
        for {set count $least} {$count <= $least + 3} {incr count} {
          if {"[$net getName] $x $y $count" in $tried} continue
          set error [expr {abs($time + $count * $per_repeater + $distance * $per_um - $wanted)}]
          if {$choice eq "" || $error < [lindex $choice 0] - 1e-6} {
            set choice [list $error $root $count $distance]
          }
        }
      }
      if {$choice eq ""} break
      lassign $choice error root count distance
      lassign $root net x y time
      lappend tried "[$net getName] $x $y $count"
      macro_gate_line_build $index $root $copy $count
      estimate_parasitics -placement
      set arrival [macro_gate_arrival $clock_pin]
      set lead [macro_gate_mid $macros $capture_means]
      puts [format "macro gates: %s try %d from %s at %.3f ns, %.0f um away, %d repeaters: clock at %.3f (aim %.3f), lead %.3f" \
        $copy_name $try [$net getName] $time $distance $count $arrival $wanted $lead]
      if {$best eq "" || abs($lead - $::macro_gate_lead) < abs([lindex $best 0] - $::macro_gate_lead)} {
        set best [list $lead $root $count]
      }
      # The model of a line's delay, fitted again with this try
      lappend samples [list $count $distance [expr {$arrival - $time}]]
      lassign [macro_gate_fit $samples $per_repeater $per_um] per_repeater per_um
      if {abs($lead - $::macro_gate_lead) <= 0.04} break
      macro_gate_line_remove $index $copy $tree_net
    }
    if {$best eq ""} {
      error "macro gates: no root net tried for $copy_name"
    }
    lassign $best lead root count
    if {[$block findInst "macro_gate_${index}_repeater_1"] eq "NULL"} {
      macro_gate_line_build $index $root $copy $count
    } elseif {[[[$block findInst "macro_gate_${index}_repeater_1"] findITerm A] getNet] ne [lindex $root 0]} {
      macro_gate_line_remove $index $copy $tree_net
      macro_gate_line_build $index $root $copy $count
    }
    # The tree's former branch to the copy, now without a load, goes with its cells.
    remove_dangling_clock $tree_net
    for {set k 1} {[set inst [$block findInst "macro_gate_${index}_repeater_$k"]] ne "NULL"} {incr k} {
      $inst setDoNotTouch 1
      [$block findNet "macro_gate_${index}_line_$k"] setDoNotTouch 1
    }
    puts [format "macro gates: %s fed from %s by %d repeaters, leads midway %.3f ns over %d capture flops of %d macros" \
      $copy_name [[lindex $root 0] getName] $count $lead $flop_count [dict size $macros]]
    incr index
  }
  estimate_parasitics -placement
}

# A clock net left without loads, and the tree cells that only drove it, taken off
proc remove_dangling_clock {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each macro of a copy with its clock pins, and the mean arrival of each macro's capture flops
proc macro_gate_macros {copy} {
  set block [ord::get_db_block]
  set macros {}
  set subtree [list [[$copy findITerm GCLK] getNet]]
  while {[llength $subtree]} {
    set next {}
    foreach net $subtree {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          dict lappend macros [$inst getName] [macro_gate_pin $inst [[$iterm getMTerm] getName]]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set subtree $next
  }
  set capture_means {}
  dict for {name pins} $macros {
    set flop_pins {}
    foreach output [get_pins -of_objects [sta::db_inst_to_sta [$block findInst $name]] -filter "direction == output"] {
      foreach end [all_fanout -from $output -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $end} cell] || $cell eq "" || ![get_property $cell is_sequential]} continue
        if {[get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin is_clock]} {
            dict set flop_pins [get_full_name $pin] $pin
          }
        }
      }
    }
    set times {}
    dict for {flop pin} $flop_pins {
      set time [macro_gate_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "macro gates: $name has no clocked capture flops"
    }
    dict set capture_means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  list $macros $capture_means
}

# Worst slew at the slow corner at a copy's macro clock pins, ns
proc macro_gate_slew {macros} {
  set worst 0.0
  dict for {name pins} $macros {
    foreach pin $pins {
      with_output_to_variable text {
        report_slews -scenes slow -digits 6 $pin
      }
      foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
        foreach value [split $pair :] {
          set worst [expr {max($worst, $value)}]
        }
      }
    }
  }
  return $worst
}

proc macro_gate_leads {macros capture_means} {
  set leads {}
  dict for {name pins} $macros {
    set times [lmap pin $pins {macro_gate_arrival $pin}]
    lappend leads [expr {[dict get $capture_means $name] - [tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $leads
}

# On the routed layout: the copies whose greatest lead, with extracted wires, exceeds macro_gate_lead_high
proc macro_gates_over {} {
  set block [ord::get_db_block]
  set over {}
  foreach inst [$block getInsts] {
    if {![string match "*$::macro_gate_suffix" [$inst getName]] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    lassign [macro_gate_macros $inst] macros capture_means
    set leads [macro_gate_leads $macros $capture_means]
    puts [format "macro gates: %s, routed leads %s ns" [$inst getName] [join [lmap lead $leads {format %.3f $lead}] ", "]]
    if {[tcl::mathfunc::max {*}$leads] > $::macro_gate_lead_high} {
      lappend over $inst
    }
  }
  return $over
}

# Each macro of such a copy whose lead exceeds macro_gate_lead_high has the cell that drives its clock pins made
# smaller, step by step, until its lead is within it; the other macros keep theirs.
proc macro_gates_trim_macros {copies} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach copy $copies {
    lassign [macro_gate_macros $copy] macros capture_means
    dict for {name pins} $macros {
      set single [dict create $name $pins]
      set lead [lindex [macro_gate_leads $single $capture_means] 0]
      if {$lead <= $::macro_gate_lead_high} continue
      set iterm [[$block findInst $name] findITerm [lindex [split [get_full_name [lindex $pins 0]] /] end]]
      set driver ""
      foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind size]} {
        error "macro gates: $name is clocked by [$driver getName] ($master), not a buffer or inverter"
      }
      set ladder [lmap step {16 8 4 2 1} {expr {$step < $size ? "${kind}_$step" : [continue]}}]
      set kept $master
      foreach smaller $ladder {
        $driver swapMaster [$db findMaster $smaller]
        if {[macro_gate_slew $single] > $::macro_gate_slew} {
          $driver swapMaster [$db findMaster $kept]
          break
        }
        set kept $smaller
        set lead [lindex [macro_gate_leads $single $capture_means] 0]
        if {$lead <= $::macro_gate_lead_high} break
      }
      set lead [lindex [macro_gate_leads $single $capture_means] 0]
      puts [format "macro gates: %s clocked by %s now %s, lead %.3f ns" $name [$driver getName] $kept $lead]
    }
  }
}

# The last repeater of each such copy's line is made smaller, step by step, until the greatest lead is within
# macro_gate_lead_high, and no further than keeps the least at macro_gate_lead_low.
proc macro_gates_trim {copies} {
  set db [ord::get_db]
  set ladder {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  foreach copy $copies {
    set driver ""
    foreach iterm [[[$copy findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match macro_gate_*_repeater_* [$driver getName]]} {
      error "macro gates: [$copy getName] is not fed by a line of its own"
    }
    lassign [macro_gate_macros $copy] macros capture_means
    set start [lsearch -exact $ladder [[$driver getMaster] getName]]
    if {$start < 0} {
      error "macro gates: [$driver getName] is not one of $ladder"
    }
    $driver setDoNotTouch 0
    set kept [[$driver getMaster] getName]
    foreach name [lrange $ladder [expr {$start + 1}] end] {
      $driver swapMaster [$db findMaster $name]
      set leads [macro_gate_leads $macros $capture_means]
      # Neither below the least lead nor over the slew that the macros' clock pins allow
      if {[tcl::mathfunc::min {*}$leads] < $::macro_gate_lead_low || [macro_gate_slew $macros] > $::macro_gate_slew} {
        $driver swapMaster [$db findMaster $kept]
        break
      }
      set kept $name
      if {[tcl::mathfunc::max {*}$leads] <= $::macro_gate_lead_high} break
    }
    $driver setDoNotTouch 1
    set leads [macro_gate_leads $macros $capture_means]
    puts [format "macro gates: %s, line ends in %s, leads %s ns" [$copy getName] $kept \
      [join [lmap lead $leads {format %.3f $lead}] ", "]]
  }
}

