# Full scan: flop swap after the floorplan, chains by location after global placement

# Swap
# Each flop is rebuilt as its scan twin under the same name, with its scan enable on the port's net.
proc swap_scan_flops {flop_pairs enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $flop_pairs [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set scan_master [$db findMaster [dict get $flop_pairs [[$inst getMaster] getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
  }
  puts "scan: [llength $flops] flops swapped"
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach candidate [[$driver getInst] getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
          set input $candidate
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First stage of a synchronizer: a flop whose data comes straight from another clock domain or from a tie
# cell, or a flop of a synchronizer wrapper that no flop of the same wrapper feeds.
proc first_sync_stage {inst domains sync_patterns} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  set driver [output_driver $data]
  if {$driver eq ""} {
    return [llength [$data getBTerms]]
  }
  set source [$driver getInst]
  if {[string match "sg13g2_tie*" [[$source getMaster] getName]]} {
    return 1
  }
  if {[dict exists $domains [$source getName]] && [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]} {
    return 1
  }
  set name [$inst getName]
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set parent [string range $name 0 [string last . $name]]
      return [expr {![dict exists $domains [$source getName]] || ![string match "$parent*" [$source getName]]}]
    }
  }
  return 0
}

# Serpentine order in a strip: west along its upper half, back east along its lower half
proc strip_order {flops} {
  set by_y [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set lower [lsort -real -increasing -index 1 [lrange $by_y $half end]]
  return [concat $upper $lower]
}

proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Removes the logic that only drove a net that is now unread, such as a tie on a scan output.
proc remove_unread_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [output_driver $net]
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread_driver $input
  }
}

# Stitch
# Chains 0 to core_chains-1 take the core clock's flops in horizontal strips of equal count, north first;
# the shell chain takes every flop of the shell clock.
proc stitch_scan_chains {scan_masters core_clock shell_clock core_chains shell_chain sync_patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains {}
  set members [dict create $core_clock {} $shell_clock {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $members $port]} {
      error "scan: [$inst getName] is clocked from '$port', not from $core_clock or $shell_clock"
    }
    set location [$inst getLocation]
    dict set domains [$inst getName] $port
    dict lappend members $port [list $inst [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }

  set chains {}
  set core_flops [lsort -real -decreasing -index 2 [dict get $members $core_clock]]
  set count [llength $core_flops]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [strip_order [lrange $core_flops $first $last]]
  }
  dict set chains $shell_chain [strip_order [dict get $members $shell_clock]]

  dict for {chain flops} $chains {
    set insts [lmap flop $flops {lindex $flop 0}]

    # A synchronizer's first stage must not end a chain.
    set end [expr {[llength $insts] - 1}]
    while {$end >= 0 && [first_sync_stage [lindex $insts $end] $domains $sync_patterns]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    if {[$input getNet] eq "NULL"} {
      $input connect [scan_net $block "scan_in\[$chain\]"]
    }
    set previous [$input getNet]
    set index 0
    foreach inst $insts {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [scan_net $block "scan_chain_${chain}_$index"]
      }
      set previous [$output getNet]
      incr index
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      remove_unread_driver $old
    }
    # The scan output is gated by the scan enable, so that it stays low in functional mode as the RTL ties it.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [scan_net $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    $output connect $gated
    puts "scan: chain $chain on [dict get $domains [$inst getName]], [llength $insts] flops, ends on [$inst getName]"
  }
}

# Scan enable tree
# Sinks are grouped in chain order, which keeps each group local; each level buffers groups of fanout sinks.
proc build_scan_enable_tree {enable_port buffer_master fanout prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set root [[$block findBTerm $enable_port] getNet]
  set sinks [lsort -real -index 1 [lmap iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box yMin] / 200000) * 10000000 + (([$box yMin] / 200000) % 2 ? -[$box xMin] : [$box xMin])}]
  }]]
  set sinks [lmap sink $sinks {lindex $sink 0}]
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
      set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
      set name "$prefix${level}_[expr {$first / $fanout}]"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set x 0
      set y 0
      foreach iterm $group {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "scan: enable tree of $buffers buffers in $level levels"
}
