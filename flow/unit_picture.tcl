# Cells, nets, SRAMs and worst paths of the routed design, for flow/unit_picture.py. With UNIT_DEF set, a placed DEF
# is drawn instead, without paths.

source flow/corners.tcl
set placed_only [expr {[info exists ::env(UNIT_DEF)] && $::env(UNIT_DEF) ne ""}]
read_def [expr {$placed_only ? $::env(UNIT_DEF) : "$::env(FLOW_DIR)/final.def"}]

if {!$placed_only} {
  # Parasitics
  # Layouts extracted before the corners got their own capacitance scale have one SPEF for both.
  foreach corner {slow fast} {
    set spef $::env(FLOW_DIR)/final_$corner.spef
    if {![file exists $spef]} {
      set spef $::env(FLOW_DIR)/final.spef
    }
    read_spef -corner $corner $spef
  }

  # The port budgets are set from the mean clock arrival, which the constraints measure only on a built tree.
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DIR)/units.txt w]

proc microns {value} {
  format %.2f [expr {$value / $::dbu}]
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

puts $out "die [box_microns [$block getDieArea]]"

# Cells and SRAMs
# Fill, decap and tap cells are left out, so that only the netlist's cells are drawn.
set index 0
set cell_index [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "sram [$inst getName] [$master getName] [box_microns [$inst getBBox]]"
    continue
  }
  if {[$master isFiller] || [$master getType] ne "CORE" || [string match sg13g2_decap* [$master getName]]} continue
  puts $out "cell [$inst getName] [box_microns [$inst getBBox]]"
  dict set cell_index [$inst getName] $index
  incr index
}

# Signal nets by cell index
# Clock and supply nets are left out, since they join cells of every unit.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $cell_index $name]} {
      lappend members [dict get $cell_index $name]
    }
  }
  if {[llength $members] > 1} {
    puts $out "net [$net getName] $members"
  }
}

# Worst paths
# Recovery and removal checks are left out, and so is the clock network. A path runs through the centres of its
# cells, and through the pins of an SRAM and of a port.
proc write_path {out kind corner check} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack] {
    if {[string match *$check [$path_end check_role]] && ($worst eq "" || [$path_end slack] < [$worst slack])} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    error "unit picture: no $check path at the $corner corner"
  }
  puts $out [format "path %s %s %.3f" $check $corner [expr {[$worst slack] * 1e9}]]
  set previous ""
  foreach pin [lreverse [[$worst path] pins]] {
    if {[sta::is_clock $pin]} continue
    if {[$pin is_top_level_port]} {
      set bterm [sta::sta_to_db_port [$pin port]]
      lassign [$bterm getFirstPinLocation] found x y
      puts $out "point [$bterm getName] [microns $x] [microns $y]"
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      puts $out "point [$inst getName] [microns $x] [microns $y]"
      continue
    }
    if {$inst eq $previous} continue
    set previous $inst
    set box [$inst getBBox]
    puts $out "point [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
  }
}
if {$placed_only} {
  puts $out "placed"
} else {
  write_path $out max slow setup
  write_path $out min fast hold
  report_checks -path_delay max -corner slow -group_path_count 1 > $::env(PICTURE_DIR)/setup_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 1 > $::env(PICTURE_DIR)/hold_paths.rpt
}
close $out
