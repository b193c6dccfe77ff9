# Register port ECO on a revision's finished database: the shell's request flag, from spare cells
#
#   request_taken <= reg_req & (request_taken | shell_idle)
#   held fields load on shell_idle & reg_req & !request_taken
#
# Synthesis gave the held fields one enable root, hold = !(shell_idle & reg_req), which a tree of buffers and
# inverters carries to every held field's next-state gate. The root's loads move to hold | request_taken, made by a
# spare NOR and inverter, so the whole tree keeps its shape. The request level's own next-state gate, which reads
# the same tree, goes back onto the root. The flag is a spare scan flop, taken off its lane clock and chain and put
# on the shell's clock leaf and chain.

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
read_db $::env(PORT_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_name port
set out_dir $::env(ECO_DIR)
file mkdir $out_dir
source eco/spare_cells.tcl

# Spare cells that an earlier attempt's route found shut in
if {[file exists $out_dir/shut_in.txt]} {
  set list_file [open $out_dir/shut_in.txt]
  foreach name [split [string trim [read $list_file]] \n] {
    dict set shut_in [find_inst $name] 1
  }
  close $list_file
}

set shell u_reg_port
if {[$block findNet $shell.request_taken] ne "NULL"} {
  error "port: $shell.request_taken is already in the netlist"
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Held fields
set held {}
foreach inst [$block getInsts] {
  if {[regexp {^u_reg_port\.held_(we|addr|wdata)[\\$]} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
if {[llength $held] != 41} {
  error "port: [llength $held] held field registers found, expected 41"
}
# Enable root: above buffers and inverters, a net that reaches the next-state logic of every held field. Nets further
# up, such as the root's own inputs, can reach them all as well, so the root is the one with the largest tree.
proc tree_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[lindex [lmap iterm [[$source getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr count [tree_loads [output_net $inst]]
    } else {
      incr count
    }
  }
  return $count
}

set next_state [dict create]
set cones {}
foreach flop $held {
  set cone [dict create]
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $frontier {
      dict set cone [tree_root $net] 1
      set source [driver $net]
      if {$source eq "NULL"} continue
      set inst [$source getInst]
      if {[[$inst getMaster] isSequential]} continue
      if {![is_buffer $inst]} {
        dict set next_state $inst 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  lappend cones $cone
}
set common [dict keys [lindex $cones 0]]
foreach cone [lrange $cones 1 end] {
  set common [lmap net $common {expr {[dict exists $cone $net] ? $net : [continue]}}]
}
if {[llength $common] == 0} {
  error "port: no net reaches the next-state logic of every held field"
}
set ranked [lsort -integer -decreasing -index 0 [lmap net $common {list [tree_loads $net] $net}]]
foreach candidate $ranked {
  puts "port: [[lindex $candidate 1] getName] reaches every held field, [lindex $candidate 0] loads in its tree"
}
set common [list [lindex $ranked 0 1]]
set root [lindex $common 0]
puts "port: enable root [$root getName], driven by [[[driver $root] getInst] getName]"

# Loads of the root's tree outside the held fields' logic keep the root's function.
# Each is listed with its polarity against the root.
set others {}
proc walk_tree {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      walk_tree [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]
    } elseif {![dict exists $::next_state $inst]} {
      lappend ::others [list $iterm $inverted]
    }
  }
}
walk_tree $root 0
foreach other $others {
  lassign $other iterm inverted
  puts "port: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the root [expr {$inverted ? "inverted" : "as it is"}]"
}

# Spare group: the nearest to the held fields with a free flop and the gates
set centre {0 0}
foreach flop $held {
  lassign [location $flop] x y
  set centre [list [expr {[lindex $centre 0] + $x / [llength $held]}] [expr {[lindex $centre 1] + $y / [llength $held]}]]
}
set gate_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1}
if {[llength [lmap other $others {expr {[lindex $other 1] ? 1 : [continue]}}]]} {
  lappend gate_masters sg13g2_inv_1
}

proc free_flop {group} {
  foreach inst [group_members $group] {
    if {![[$inst getMaster] isSequential] || [lsearch -exact $::used_cells $inst] >= 0} continue
    if {![string match "${group}_low_*" [[[$inst findITerm D] getNet] getName]]} continue
    set spare 1
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD A B}} {
        set spare 0
      }
    }
    if {$spare} {
      return $inst
    }
  }
  return NULL
}

proc group_has {group masters} {
  set taken {}
  foreach master $masters {
    set found 0
    foreach inst [group_members $group] {
      if {[[$inst getMaster] getName] eq $master && [is_free $group $inst] && [lsearch -exact $taken $inst] < 0} {
        lappend taken $inst
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  expr {[free_flop $group] ne "NULL"}
}

set ranked {}
foreach group [array names spare_members] {
  lappend ranked [list [distance [group_centre $group] $centre] $group]
}
set group ""
foreach candidate [lsort -real -index 0 $ranked] {
  if {[group_has [lindex $candidate 1] $gate_masters]} {
    set group [lindex $candidate 1]
    break
  }
}
if {$group eq ""} {
  error "port: no spare group has a free flop and [join $gate_masters {, }]"
}
puts [format "port: spare group %s at %.1f um from the held fields' centre (%.1f, %.1f)" $group \
  [distance [group_centre $group] $centre] {*}$centre]

# Flag flop off its lane clock and chain
set flag [free_flop $group]
lappend used_cells $flag
set chain_in [[$flag findITerm SCD] getNet]
set chain_out [[$flag findITerm Q] getNet]
foreach iterm [$chain_out getITerms] {
  if {[$iterm isInputSignal]} {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $chain_in
  }
}
foreach bterm [$chain_out getBTerms] {
  $bterm disconnect
  $bterm connect $chain_in
  mark_changed $chain_in
}
set reset [[$flag findITerm RESET_B] getNet]
if {$reset eq "NULL" || [$reset getName] ne "${group}_high"} {
  error "port: [$flag getName] is not reset by its group's tie-high"
}

# Shell clock: the leaf of the nearest held field that has room for one more load
set leaves {}
foreach flop $held {
  set leaf [[$flop findITerm CLK] getNet]
  if {[load_count $leaf] < $max_fanout} {
    lappend leaves [list [distance [location $flop] [location $flag]] $leaf]
  }
}
if {[llength $leaves] == 0} {
  error "port: every clock leaf of the held fields has $max_fanout loads"
}
set leaf [lindex [lsort -real -index 0 $leaves] 0 1]
move_pin $flag CLK $leaf

# Delay on the flag's output
# The flag reaches the held fields, its own input and the next flop of the chain through a few gates, where the flow
# gave the request's paths delay cells for the shell clock's 0.6 ns hold uncertainty. Spare buffers, from the groups
# nearest the flag, give its output that delay. The scan chain runs through them, so they are plain buffers, which
# the scan shift check follows.
set delay_stages 12
set stage_kinds {{sg13g2_buf_2} {sg13g2_buf_4}}
set delayed $chain_out
set stage 0
set cell_index 0
foreach candidate [lsort -real -index 0 [lmap other [array names spare_members] {list [distance [group_centre $other] [location $flag]] $other}]] {
  set stage_group [lindex $candidate 1]
  foreach kind $stage_kinds {
    while {$stage < $delay_stages} {
      set cells {}
      foreach master $kind {
        set inst [take_spare $stage_group $master]
        if {$inst eq "NULL"} break
        lappend cells $inst
      }
      if {[llength $cells] < [llength $kind]} {
        set used_cells [lrange $used_cells 0 end-[llength $cells]]
        break
      }
      foreach inst $cells {
        set delayed [wire_gate $stage_group $inst [list A $delayed] port_taken_delay_$cell_index]
        incr cell_index
      }
      incr stage
    }
  }
  if {$stage == $delay_stages} break
}
if {$stage < $delay_stages} {
  error "port: only $stage of $delay_stages delay stages found among the spare cells"
}

# Shell chain: ahead of the held field nearest the flag
set ranked [lsort -real -index 0 [lmap flop $held {list [distance [location $flop] [location $flag]] $flop}]]
set successor [lindex $ranked 0 1]
set link [[$successor findITerm SCD] getNet]
move_pin $flag SCD $link
move_pin $successor SCD $delayed
puts "port: [$flag getName] on the shell chain ahead of [$successor getName], clocked by [$leaf getName],\
  its output delayed by $delay_stages spare stages"

# Request input, at the end of the buffers and delay cells that the flow put behind its port, which give it the hold
# delay of the shell's other paths
set request [[$block findBTerm reg_req] getNet]
while {1} {
  set loads [lmap iterm [$request getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![is_buffer $inst] || [is_inverter $inst]} break
  set request [output_net $inst]
}
puts "port: request taken from [$request getName]"

# Gates
# The root's loads move to the new hold before the gates take the root, which may have no room for more loads.
set root_loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set taken $delayed
set enable_gate [take_spare $group sg13g2_nor2_1]
set enable [wire_gate $group $enable_gate [list B $taken] port_held_enable]
set hold_gate [take_spare $group sg13g2_inv_4]
if {$hold_gate eq "NULL"} {
  set hold_gate [take_spare $group sg13g2_inv_1]
}
set hold [wire_gate $group $hold_gate [list A $enable] port_held_hold]
foreach iterm $root_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $hold
}
connect_load $root $enable_gate A port_held_enable_a
set taken_held [wire_gate $group [take_spare $group sg13g2_nand2_1] [list A $request B $taken] port_taken_held]
set taken_next [wire_gate $group [take_spare $group sg13g2_nand2_1] [list A $root B $taken_held] port_taken_next]
move_pin $flag D $taken_next

# Other readers of the tree back onto the root
set root_inverted NULL
foreach other $others {
  lassign $other iterm inverted
  set net $root
  if {$inverted} {
    if {$root_inverted eq "NULL"} {
      set root_inverted [wire_gate $group [take_spare $group sg13g2_inv_1] [list A $root] port_root_inverted]
    }
    set net $root_inverted
  }
  if {[load_count $net] >= $max_fanout} {
    error "port: [$net getName] already drives $max_fanout loads"
  }
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
}

# Wires of the changed nets give way to the route of the new connections.
set names {}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set list_file [open $out_dir/changed_nets.txt w]
puts $list_file [join [lsort $names] \n]
close $list_file
set cell_file [open $out_dir/changed_cells.txt w]
foreach inst [lsort -unique $used_cells] {
  lassign [location $inst] x y
  puts $cell_file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $cell_file
puts "port: [llength $changed_nets] nets changed, [llength [lsort -unique $used_cells]] cells rewired"

write_db $out_dir/port_patched.odb
write_def $out_dir/port_patched.def
