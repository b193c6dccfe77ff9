# Clock latency and skew per clock and corner, and the port registers against the mean arrival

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

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clocks: FAIL"
  exit 1
}
puts "clocks: PASS"
