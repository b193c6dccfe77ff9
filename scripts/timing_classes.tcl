# Failing setup endpoints at the slow corner, and hold at the fast corner, grouped by class of path

source flow/corners.tcl
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_db $::env(CHECK_ODB)

# A placed database has no tree yet, so its clocks stay ideal.
set ideal [expr {[info exists ::env(TIMING_IDEAL_CLOCKS)] && $::env(TIMING_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(TIMING_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef -corner slow $::env(CHECK_SPEF)_slow.spef
  read_spef -corner fast $::env(CHECK_SPEF)_fast.spef
} else {
  estimate_parasitics -placement
}
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set path_limit 200000
# Endpoints under this slack count, 0 for the failing ones alone
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

# Classes, first match wins: name, startpoint pattern, endpoint pattern
set classes {
  {metric_read      *.u_metric.u_macro/*         *}
  {llr_io_read      *.u_llr_io.u_macro/*         *}
  {llr_oi_read      *.u_llr_oi.u_macro/*         *}
  {observation_read *.u_obs.u_macro/*            *}
  {sram_inputs      *                            *.u_macro/*}
  {gating_check     *                            *_gate.u_gate/GATE}
  {inner_acs_loop   *.u_inner.state_metric*      *.u_inner.state_metric*}
  {outer_acs_loop   *.u_outer.state_metric*      *.u_outer.state_metric*}
  {lane_control     *.u_lane_ctrl.*              *}
  {token_fanout     *.u_inner.stage_*            *}
  {token_fanout     *.u_outer.stage_*            *}
  {inner_metrics    *                            *.u_inner.*}
  {outer_metrics    *                            *.u_outer.*}
  {sample_interface smp_*                        *}
  {sample_interface *                            smp_*}
  {sample_interface u_dispatcher.*               *}
  {sample_interface *                            u_dispatcher.*}
  {decoded_output   *                            dec_*}
  {decoded_output   dec_*                        *}
  {decoded_output   *                            u_out.*}
  {register_shell   *                            u_reg_port.*}
  {register_shell   *                            u_cfg.*}
  {register_shell   reg_*                        *}
  {register_shell   *                            reg_*}
}

proc class_of {start end} {
  foreach entry $::classes {
    lassign $entry name start_pattern end_pattern
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
  return other
}

proc pin_name {pin} {
  if {[catch {get_full_name $pin} name]} {
    return [get_name $pin]
  }
  return $name
}

# One table: delay kind, corner
proc class_table {kind corner} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -slack_max $::slack_limit -group_path_count $::path_limit \
    -endpoint_path_count 1 -sort_by_slack]
  set table [dict create]
  foreach path_end $ends {
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [class_of $start $end]
    if {![dict exists $table $class]} {
      dict set table $class [list 0 $slack 0.0 $start $end]
    }
    lassign [dict get $table $class] count worst total worst_start worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_start $start
      set worst_end $end
    }
    dict set table $class [list [expr {$count + 1}] $worst [expr {$total + min(0.0, $slack)}] $worst_start $worst_end]
  }
  puts [format "%s %s %s: %d endpoints under %.3f ns" $::mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] [llength $ends] \
    $::slack_limit]
  dict for {class row} $table {
    lassign $row count worst total worst_start worst_end
    puts [format "class %-16s %6d endpoints, WNS %7.3f ns, TNS %9.3f ns, worst %s -> %s" $class $count $worst $total \
      $worst_start $worst_end]
  }
  return $table
}

set setup [class_table max slow]
dict for {class row} $setup {
  puts "worst path of $class"
  report_checks -path_delay max -corner slow -from [lindex $row 3] -to [lindex $row 4] -fields {slew cap fanout} -digits 3
}
set hold [class_table min fast]
dict for {class row} $hold {
  puts "worst hold path of $class"
  report_checks -path_delay min -corner fast -from [lindex $row 3] -to [lindex $row 4] -digits 3
}
puts "timing classes: done"
