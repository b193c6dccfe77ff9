# Clock latency and skew, port registers against the mean arrival, and the SRAM clock schedule

source flow/corners.tcl
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef -corner slow $::env(CHECK_SPEF)_slow.spef
  read_spef -corner fast $::env(CHECK_SPEF)_fast.spef
} else {
  estimate_parasitics -placement
}

set port_limit 0.300
set macro_port_limit 0.500
set failures {}

# Latency of a register clock pin, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Port registers: those that capture from a data input or launch into a data output
# Clocks, resets and the test ports are left out, since no port budget counts from their registers.
set data_ports {}
foreach port [get_ports {smp_* dec_* reg_*}] {
  if {[get_name $port] ni {reg_clk reg_rst_n}} {
    lappend data_ports $port
  }
}
set port_cells {}
foreach port $data_ports {
  if {[get_property $port direction] eq "input"} {
    set ends [all_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [all_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    # Ports among the ends have no cell.
    if {![catch {get_cells -of_objects $end} cell] && $cell ne ""} {
      lappend port_cells $cell
    }
  }
}
set port_pins {}
foreach cell $port_cells {
  if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set port_pins [get_full_name $pin] 1
      }
    }
  }
}
puts "[dict size $port_pins] port registers"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      incr macros
      continue
    }
    lappend registers $pin
  }
  set limit [expr {$macros ? $macro_port_limit : $port_limit}]
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers {
      set time [latency $pin $clock $corner]
      if {$time ne ""} {
        dict set times [get_full_name $pin] $time
      }
    }
    if {[dict size $times] == 0} {
      lappend failures "$name at $corner: no register latency found"
      continue
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "%s %s: %d registers, %d macros, latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $name $corner [llength $values] $macros $earliest $latest $mean [expr {$latest - $earliest}]]

    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $times {
      if {![dict exists $port_pins $pin]} continue
      incr count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $pin
      }
    }
    puts [format "%s %s: %d port registers, farthest %.3f ns from the mean (%s), limit %.3f" \
      $name $corner $count $worst $worst_pin $limit]
    if {$worst > $limit} {
      lappend failures [format "%s at %s: port register %s is %.3f ns from the mean" $name $corner $worst_pin $worst]
    }
  }
}
report_clock_skew -setup
report_clock_skew -hold

# SRAM clock schedule
# Revisions whose SRAM reads miss the period clock those macros early. The read clock pin of each macro must lead the
# mean arrival of the flops that capture its outputs by an amount inside the window that MACRO_SCHEDULE gives for each
# corner (for example "slow 0.40 0.75 fast 0.15 0.45"). Without MACRO_SCHEDULE none of this runs.
proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

proc slow_slew {pin} {
  with_output_to_variable text {
    report_slews -scenes slow -digits 6 $pin
  }
  set worst ""
  foreach pair [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    foreach value [split $pair :] {
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc slow_load {net} {
  with_output_to_variable text {
    report_net -scene slow -digits 6 [get_full_name $net]
  }
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    return ""
  }
  expr {$high eq "" ? $low : max($low, $high)}
}

set windows [setting MACRO_SCHEDULE ""]
if {$windows ne ""} {
  if {[llength $windows] % 3} {
    error "MACRO_SCHEDULE must hold a corner, the least and the greatest lead for each corner: $windows"
  }
  set masters [setting MACRO_SCHEDULE_MASTERS {RM_IHPSG13_1P_512x64* RM_IHPSG13_2P_512x16*}]
  set slew_limit [setting MACRO_CLOCK_SLEW 0.20]
  set load_limit [setting MACRO_OUTPUT_LOAD 0.010]

  set macros {}
  foreach master $masters {
    lappend macros {*}[get_cells -filter "ref_name =~ $master"]
  }
  if {![llength $macros]} {
    lappend failures "macro schedule: no instance of $masters"
  }

  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set label "macro $macro_name ([get_property $macro ref_name])"

    # Clocked pins
    # The BIST clock pins are tied off and carry no clock.
    set clock_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock] && [llength [get_property $pin clocks]]} {
        dict set clock_pins [get_name $pin] $pin
      }
    }

    # Capture flops and the read port
    set flop_pins {}
    set read_pins {}
    set captured_outputs {}
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
      set captured 0
      foreach end [all_fanout -from $output -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $end} cell] || $cell eq "" || ![get_property $cell is_sequential]} {
          continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin is_clock]} {
            dict set flop_pins [get_full_name $pin] $pin
          }
        }
        set captured 1
      }
      if {!$captured} {
        continue
      }
      lappend captured_outputs $output
      foreach edge [get_timing_edges -to $output] {
        set from [get_name [get_property $edge from_pin]]
        if {[dict exists $clock_pins $from]} {
          dict set read_pins $from 1
        }
      }
    }
    if {![dict size $flop_pins] || ![dict size $read_pins]} {
      lappend failures "$label: no capture flops or no clocked read pin found"
      continue
    }

    # Slew and load at the slow corner
    set slews {}
    dict for {name pin} $clock_pins {
      set slew [slow_slew $pin]
      if {$slew eq ""} {
        lappend failures "$label at slow: no slew found at $name"
        continue
      }
      lappend slews [format "%s slew %.3f ns" $name $slew]
      if {$slew > $slew_limit} {
        lappend failures [format "%s at slow: %s slew %.3f ns over %.3f" $label $name $slew $slew_limit]
      }
    }
    set worst_load 0.0
    set worst_output ""
    foreach output $captured_outputs {
      set load [slow_load [get_nets -of_objects $output]]
      if {$load eq ""} {
        lappend failures "$label at slow: no load found at [get_name $output]"
        continue
      }
      if {$load > $load_limit} {
        lappend failures [format "%s at slow: %s load %.4f pF over %.4f" $label [get_name $output] $load $load_limit]
      }
      if {$load > $worst_load} {
        set worst_load $load
        set worst_output [get_name $output]
      }
    }
    puts [format "macro slow: %s %s, DOUT load %.4f pF at most (%s), limits %.3f ns and %.4f pF" \
      $macro_name [join $slews ", "] $worst_load $worst_output $slew_limit $load_limit]

    # Lead of the read clock over the capture flops
    foreach {corner low high} $windows {
      foreach read_name [dict keys $read_pins] {
        set read_pin [dict get $clock_pins $read_name]
        set clock [lindex [get_property $read_pin clocks] 0]
        set times {}
        dict for {name pin} $flop_pins {
          set time [latency $pin $clock $corner]
          if {$time ne ""} {
            lappend times $time
          }
        }
        set arrival [latency $read_pin $clock $corner]
        if {![llength $times] || $arrival eq ""} {
          lappend failures "$label at $corner: no latency found for $read_name or its capture flops"
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set lead [expr {$mean - $arrival}]
        set others {}
        dict for {name pin} $clock_pins {
          if {$name ne $read_name} {
            set time [latency $pin $clock $corner]
            lappend others [expr {$time eq "" ? "$name none" : [format "%s at %.3f" $name $time]}]
          }
        }
        set other_text [expr {[llength $others] ? " ([join $others {, }])" : ""}]
        puts [format "macro %s: %s %s at %.3f ns%s, %d capture flops at %.3f mean, lead %.3f, window %.2f to %.2f" \
          $corner $macro_name $read_name $arrival $other_text [llength $times] $mean $lead $low $high]
        if {$lead < $low || $lead > $high} {
          lappend failures [format "%s at %s: %s leads its capture flops by %.3f ns, outside %.2f to %.2f" \
            $label $corner $read_name $lead $low $high]
        }
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clocks: FAIL"
  exit 1
}
puts "clocks: PASS"
