# Clock insertion delay at one corner, from the layout's parasitics of that corner

set corner $::env(CORNER)
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The port delays, which count from the mean arrival, play no part here, so they are read without it.
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Latency of a clock pin, midway between early and late
proc latency {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "%d pins, mean %.3f, min %.3f, max %.3f, spread %.3f" [llength $values] $mean $low $high [expr {$high - $low}]
}

# Port registers by interface
foreach {interface patterns} {samples {smp_*} output {dec_*} registers {reg_*}} {
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_name $port] in {reg_clk reg_rst_n}} continue
    if {[get_property $port direction] eq "input"} {
      set ends [all_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [all_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[catch {get_cells -of_objects $end} cell] || $cell eq ""} continue
      if {![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  dict set port_registers $interface $pins
}

# SRAM clock pins
# The timer may not mark the SRAMs as macros, so they are found as blocks in the database.
set sram_pins {}
foreach clock [all_clocks] {
  set sram_times([get_name $clock]) {}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match "*CLK" $pin_name]} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    dict set sram_pins [get_full_name $pin] 1
    foreach clock [all_clocks] {
      set time [latency $pin $clock]
      if {$time ne ""} {
        lappend sram_times([get_name $clock]) $time
        puts [format "%s sram %s %.3f" $corner [get_full_name $pin] $time]
      }
    }
  }
}

# Registers, SRAMs and port registers of each clock
# Clock gates are no sinks of the tree and are left out.
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set by_pin {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[dict exists $sram_pins [get_full_name $pin]]} continue
    if {[string match "*lgcp*" [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [latency $pin $clock]
    if {$time ne ""} {
      lappend registers $time
      dict set by_pin [get_full_name $pin] $time
    }
  }
  if {[llength $registers] == 0} {
    puts "FAIL $name at $corner: no register latency found"
    incr failures
    continue
  }
  puts "$corner $name registers: [summary $registers]"
  if {[llength $sram_times($name)]} {
    puts "$corner $name sram_clock_pins: [summary $sram_times($name)]"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  dict for {interface pins} $port_registers {
    set values {}
    foreach pin [dict keys $pins] {
      if {[dict exists $by_pin $pin]} {
        lappend values [dict get $by_pin $pin]
      }
    }
    if {[llength $values] == 0} continue
    set farthest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
    puts [format "%s %s port_registers_%s: %s, farthest %.3f from the mean of the registers" \
      $corner $name $interface [summary $values] $farthest]
  }
}
if {$failures} {
  exit 1
}
puts "latency: $corner done"
