# Terms of the worst setup and hold paths, for comparing the flow's routed timing with sign-off's
# Environment: CORRELATION_CORNERS (slow, fast or both), CORRELATION_SPEF_slow and _fast, CORRELATION_SDC,
# CORRELATION_ENDPOINTS (a file of "setup|hold PIN" lines, or empty for the ten worst of each), CORRELATION_OUT.

set corners $::env(CORRELATION_CORNERS)
if {$corners eq "both"} {
  set corners {slow fast}
}
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach corner $corners {
  set libraries(slow) [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
  set libraries(fast) [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(CORRELATION_SPEF_$corner)
}

# Endpoints
set checks {}
if {$::env(CORRELATION_ENDPOINTS) ne ""} {
  set file [open $::env(CORRELATION_ENDPOINTS)]
  foreach line [split [read -nonewline $file] \n] {
    lappend checks $line
  }
  close $file
} else {
  foreach {check delay corner} {setup max slow hold min fast} {
    if {$corner ni $corners} {
      continue
    }
    foreach path_end [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner $corner] \
                        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      lappend checks [list $check [get_full_name [$path_end pin]]]
    }
  }
}

# Terms of each path
set out [open $::env(CORRELATION_OUT) w]
puts $out [join {check endpoint startpoint slack launch_clock cells nets arrival capture_clock crpr library required} \t]
foreach entry $checks {
  lassign $entry check pin
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set corner [expr {$check eq "setup" ? "slow" : "fast"}]
  if {$corner ni $corners} {
    continue
  }
  set path_end [lindex [sta::find_timing_paths -to [get_pins [string map {\[ \\[ \] \\]} $pin]] -path_delay $delay \
                          -corner [sta::find_corner $corner] -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $out [join [list $check $pin none] \t]
    continue
  }
  set points [$path_end points]
  set launch [[lindex $points 0] arrival]
  set cells 0.0
  set nets 0.0
  set previous $launch
  foreach point [lrange $points 1 end] {
    set step [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {[sta::pin_direction [$point pin]] eq "output"} {
      set cells [expr {$cells + $step}]
    } else {
      set nets [expr {$nets + $step}]
    }
  }
  set start [get_full_name [[lindex $points 0] pin]]
  set values [list [$path_end slack] $launch $cells $nets [$path_end data_arrival_time] \
                [$path_end target_clk_delay] [$path_end check_crpr] [$path_end margin] [$path_end data_required_time]]
  puts $out [join [list $check $pin $start {*}[lmap value $values {format %.1f [expr {$value * 1e12}]}]] \t]
}
close $out
