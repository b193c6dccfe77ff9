# Clock tree of a routed layout, cell by cell: class (root above the gates, gate, branch below a gate, leaf buffer),
# depth from the clock port, master, fanout, load and the arrival at its output at both corners; and each SRAM clock
# pin with the chain of tree cells that reaches it. Written as a table to CLOCK_TREE_OUT for clock_tree_levels.py.

source flow/corners.tcl
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# A placed database, with no extraction, is read with placement parasitics.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef -corner slow $::env(CHECK_SPEF)_slow.spef
  read_spef -corner fast $::env(CHECK_SPEF)_fast.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# Arrival of a pin's rising clock edge, midway between early and late; fails where the report has none
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  # Behind an inverter the rising clock edge arrives as a falling one.
  if {![regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]
      && ![regexp {\(clk \^\) r [-:]+ f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    error "clock_tree_levels: no arrival of clk at $pin ($corner)"
  }
  expr {($early + $late) / 2}
}

# Total capacitance of a net in pF at the slow corner
proc net_load {net} {
  with_output_to_variable text {
    report_net -scene slow -digits 6 $net
  }
  # A range of pin capacitance gives a range: the greater counts.
  if {![regexp {Total capacitance:\s+(?:[0-9.e]+-)?([0-9.e]+)\s} $text -> load]} {
    error "clock_tree_levels: no capacitance of $net"
  }
  return $load
}

proc tree_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sink
  }
  if {[string match sg13g2_*lgcp* $name]} {
    return gate
  }
  if {[$master isSequential]} {
    return sink
  }
  if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
    return buffer
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Breadth first from the clock port
set port_net [[$block findBTerm clk] getNet]
set frontier [list [list $port_net 0 "" ""]]
set cells {}
set macro_pins {}
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net depth gate chain
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [tree_kind [$inst getMaster]]
      if {$kind eq "sink"} {
        if {[[$inst getMaster] isBlock]} {
          lappend macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $depth $gate $chain]
        }
        continue
      }
      if {$kind eq "other"} {
        error "clock_tree_levels: [$inst getName] ([[$inst getMaster] getName]) on the clock tree"
      }
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set out [output_iterm $inst]
      if {$out eq ""} continue
      set below_gate [expr {$kind eq "gate" ? [$inst getName] : $gate}]
      lappend cells [list $inst $kind [expr {$depth + 1}] $gate]
      lappend next [list [$out getNet] [expr {$depth + 1}] $below_gate [concat $chain [list [[$inst getMaster] getName]]]]
    }
  }
  set frontier $next
}

set out [open $::env(CLOCK_TREE_OUT) w]
puts $out "instance\tmaster\tclass\tdepth\tgate\tfanout\tsinks\tload_pf\tarrival_slow\tarrival_fast"
foreach entry $cells {
  lassign $entry inst kind depth gate
  set iterm [output_iterm $inst]
  set net [$iterm getNet]
  set loads 0
  set sinks 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    incr loads
    set load_kind [tree_kind [[$load getInst] getMaster]]
    if {$load_kind eq "sink" || ($load_kind eq "gate" && [[$load getMTerm] getName] ne "CLK")} {
      incr sinks
    }
  }
  if {$kind eq "gate"} {
    set class gate
  } elseif {$loads > 0 && $sinks == $loads} {
    set class leaf
  } elseif {$gate ne ""} {
    set class branch
  } else {
    set class root
  }
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] $class $depth $gate $loads $sinks \
    [net_load [$net getName]] [clock_arrival $pin slow] [clock_arrival $pin fast]] "\t"]
}
foreach entry $macro_pins {
  lassign $entry name pin depth gate chain
  set full "$name/$pin"
  puts $out [join [list $full macro_pin sram $depth $gate 0 0 0 [clock_arrival $full slow] [clock_arrival $full fast] \
    [join $chain ,]] "\t"]
}
# Register clock pins, for the mean insertion
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set full "[$inst getName]/CLK"
  if {[catch {clock_arrival $full slow} slow]} continue
  puts $out [join [list $full [$master getName] register 0 "" 0 0 0 $slow [clock_arrival $full fast]] "\t"]
}
close $out
puts "clock_tree_levels: [llength $cells] tree cells, [llength $macro_pins] SRAM clock pins, written to $::env(CLOCK_TREE_OUT)"
