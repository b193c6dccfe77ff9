# Wire of the add-compare-select loops of a routed layout: for each lane's inner and outer SISO, the metric registers,
# the logic in front of their D pins back to the registers that feed it, and the routed length of the nets that the
# metric registers and that logic drive

source flow/corners.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loop_cone {flops} {
  set seen [dict create]
  set stack {}
  foreach flop $flops {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        lappend stack $iterm
      }
    }
  }
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match *tie* [$master getName]]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack $input
        }
      }
    }
  }
  dict values $seen
}

foreach lane {0 1 2} {
  foreach unit {u_inner u_outer} {
    set prefix "gen_lane\\\[$lane\\\].u_lane.$unit"
    set flops {}
    foreach cell [get_cells -filter "is_sequential == 1" "$prefix.state_metric*"] {
      lappend flops [sta::sta_to_db_inst $cell]
    }
    if {![llength $flops]} {
      error "loop nets: no metric registers of $unit in lane $lane"
    }
    set cells [loop_cone $flops]
    set nets [dict create]
    foreach inst [concat $flops $cells] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
    set length 0
    set unrouted 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        incr unrouted
        continue
      }
      incr length [$wire getLength]
    }
    set xs {}
    set ys {}
    foreach inst [concat $flops $cells] {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    puts [format "loop nets: lane %d %s: %d metric registers, %d cells of logic, %d nets, %.0f um routed (%.1f um a net), %d unrouted, spread %.0f x %.0f um" \
      $lane $unit [llength $flops] [llength $cells] [dict size $nets] [expr {$length / double($dbu)}] \
      [expr {$length / double($dbu) / max(1, [dict size $nets] - $unrouted)}] $unrouted $span_x $span_y]
  }
}
