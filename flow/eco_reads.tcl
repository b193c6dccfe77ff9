# Read nets without buffers: the repairs on global routes put a chain of buffers, or a pair of inverters, between an
# SRAM output pin and its capture register even where the register stands beside the pin (E0: three buffers and two
# inverters, about 0.45 ns of a read that has 0.46 ns beyond the macro's own, run r20). On the routed database each such
# chain of a macro of eco_unbuffer_reads {masters} of eco_unbuffer_cells cells or more whose register stands within
# eco_unbuffer_reach um of the pin is taken out, the register joins the pin's net again, and the net is kept from later
# repairs.
proc eco_read_chains {} {
  set ::eco_far_chains {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $::eco_unbuffer_reads} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set cells {}
      # Along single loads through buffers and inverters to a register's D pin
      while 1 {
        set loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          lappend cells $inst
          set net ""
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              set net [$out getNet]
            }
          }
          if {$net eq "" || $net eq "NULL"} break
          continue
        }
        if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential] && [llength $cells] > 0} {
          set inverters [llength [lmap cell $cells {expr {[string match sg13g2_inv_* [[$cell getMaster] getName]] ? $cell : [continue]}}]]
          set pin [$iterm getBBox]
          set box [$inst getBBox]
          set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
            + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
          set direct [eco_direct_load $iterm $cells]
          puts [format "eco: read chain of %s/%s, %d cells, register %.1f um away, %.4f pF of wire and pin" \
            [$macro getName] [[$iterm getMTerm] getName] [llength $cells] $distance $direct]
          if {$inverters % 2 == 0 && $distance <= $::eco_unbuffer_reach && [llength $cells] >= $::eco_unbuffer_cells} {
            lappend chains [list $iterm $load $cells $distance]
          } else {
            lappend ::eco_far_chains [list $iterm $load $cells $distance]
          }
        }
        break
      }
    }
  }
  return $chains
}

proc eco_unbuffer_reads {chains} {
  foreach chain $chains {
    lassign $chain pin load cells distance
    set net [$pin getNet]
    $load disconnect
    $load connect $net
    foreach cell $cells {
      set nets {}
      foreach term [$cell getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
      odb::dbInst_destroy $cell
      foreach old $nets {
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    $net setDoNotTouch 1
  }
  puts "eco: [llength $chains] read nets of the SRAMs without their chains of buffers"
}

# Load that a read net would have without its chain, from the extracted wires: the wires of the chain's nets and the
# register's pin
proc eco_direct_load {pin cells} {
  set nets [list [$pin getNet]]
  foreach cell $cells {
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend nets [$term getNet]
      }
    }
  }
  set load 0.0
  foreach net $nets {
    with_output_to_variable text {
      report_net -scene slow -digits 6 [$net getName]
    }
    if {![regexp {Wire capacitance:\s+(?:[0-9.e]+-)?([0-9.e]+)\s} $text -> wire]} {
      error "eco: no wire capacitance of [$net getName]"
    }
    set load [expr {$load + $wire}]
  }
  if {![regexp {Pin capacitance:\s+(?:[0-9.e]+-)?([0-9.e]+)\s} $text -> pins]} {
    error "eco: no pin capacitance of [[lindex $nets end] getName]"
  }
  expr {$load + $pins}
}

# Extracted load of a net at the slow corner, pF
proc eco_net_load {net} {
  with_output_to_variable text {
    report_net -scene slow -digits 6 [$net getName]
  }
  if {![regexp {Total capacitance:\s+(?:[0-9.e]+-)?([0-9.e]+)\s} $text -> load]} {
    error "eco: no capacitance of [$net getName]"
  }
  return $load
}

# Chains that stay, where the pin's wire is over eco_read_pull_load pF with the extracted wires: the first cell moves
# beside the pin, beyond the macro's halo and mouth (two such nets came to 10.3 and 10.7 fF,
# run r20). Read before any change on the routed database.
proc eco_heavy_read_chains {} {
  set heavy {}
  foreach chain $::eco_far_chains {
    # The first cell of a chain that stays keeps its place and size through the ECO's repairs, which took one read net
    # from 7.8 to 10.3 fF (run r20).
    set first [lindex $chain 2 0]
    $first setPlacementStatus FIRM
    $first setDoNotTouch 1
    set load [eco_net_load [[lindex $chain 0] getNet]]
    if {$load > 0.8 * $::eco_read_pull_load} {
      puts [format "eco: read chain of %s/%s, first wire %.4f pF" [[[lindex $chain 0] getInst] getName] \
        [[[lindex $chain 0] getMTerm] getName] $load]
    }
    if {$load > $::eco_read_pull_load} {
      lappend heavy $chain
    }
  }
  set ::eco_far_chains $heavy
}

proc eco_pull_read_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {int(($::macro_halo + ([info exists ::macro_mouth_blockage] ? [lindex $::macro_mouth_blockage 0] : 0.0)) * $dbu)}]
  foreach chain $::eco_far_chains {
    lassign $chain pin load cells distance
    set first [lindex $cells 0]
    set macro [$pin getInst]
    set box [$macro getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $gap - 2 * [[$first getMaster] getHeight] : [$box yMax] + $gap}]
    $first setPlacementStatus PLACED
    $first setLocation $x $y
  }
  puts "eco: [llength $::eco_far_chains] read chains over the load begin beside their pins"
}
