# Respin A2 on A1's routed database: pin changes only, every cell stays where A0 placed it

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/corners.tcl
read_db $::env(A1_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_name a2
set out_dir $::env(A2_ECO_DIR)
file mkdir $out_dir
source eco/spare_cells.tcl

# The spare group nearest a point that still has a free cell of each master given
proc nearest_group {point masters} {
  set ranked {}
  foreach group [array names ::spare_members] {
    lappend ranked [list [distance [group_centre $group] $point] $group]
  }
  foreach candidate [lsort -real -index 0 $ranked] {
    set group [lindex $candidate 1]
    set missing 0
    foreach master $masters {
      set found 0
      foreach inst [group_members $group] {
        if {[[$inst getMaster] getName] eq $master && [is_free $group $inst]} {
          set found 1
          break
        }
      }
      if {!$found} {
        set missing 1
      }
    }
    if {!$missing} {
      return $group
    }
  }
  error "a2: no spare group has a free [join $masters {, }]"
}

# Change 3: start offset of the outer forward pass
#   metric[0][5] <= D or (start and not backward[3])
# While start is high the recursion register loads the start vector and D is zero, so the OR gives 32 on state 0 in
# a forward pass and zero in a backward one. Slot 0 holds state 0 in the forward pass. The direction of the pass's
# first token is in stage 3 while start is high.
set offset_bit 5
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set outer "gen_lane\[$lane\].u_lane.u_outer"
  set prefix a2_lane${lane}

  # Objects
  set metric NULL
  foreach suffix {{$_DFFE_PP_} {$_DFF_P_} {}} {
    set metric [$block findInst "$outer.state_metric\[0\]\[$offset_bit\]$suffix"]
    if {$metric ne "NULL"} break
  }
  if {$metric eq "NULL"} {
    error "a2: lane $lane has no register $outer.state_metric\[0\]\[$offset_bit\]"
  }
  set start [plain_q_net $outer.start]
  set backward [plain_q_net $outer.stage_backward\[3\]]
  set next [[$metric findITerm D] getNet]
  set point [location $metric]
  set group [nearest_group $point {sg13g2_a21o_1 sg13g2_inv_1}]
  puts [format "a2: lane %d %s at (%.1f, %.1f), spare group %s at %.1f um" $lane [$metric getName] {*}$point $group \
    [distance [group_centre $group] $point]]

  # A net of the forward direction, from the logic that A0 has or else through a spare inverter
  if {[catch {find_function "lane $lane not backward\[3\]" [dict create b $backward] {!$b} [group_centre $group]} found]} {
    puts "a2: lane $lane has no net of the forward direction, $found"
    set found [list $backward 0]
  }
  set forward [polarity $group $found 1 ${prefix}_forward]

  # Offset gate in front of the register
  set gate [take_spare $group sg13g2_a21o_1]
  set offset [wire_gate $group $gate [list A1 $start A2 $forward B1 $next] ${prefix}_start_metric]
  move_pin $metric D $offset
  puts "a2: lane $lane [$metric getName]/D moved from [$next getName] to [$offset getName] through [$gate getName]"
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
puts "a2: [llength $changed_nets] nets changed, [llength [lsort -unique $used_cells]] cells rewired"

write_db $out_dir/a2_patched.odb
write_def $out_dir/a2_patched.def
