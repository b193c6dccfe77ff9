# Clock schedule of the slow SRAMs
# Each 512-word macro's clock pins ask for an arrival earlier than the clock's own latency, which the tree builds as
# skew. The read then gains that much against its capture flops, and the inputs, whose setup is mostly negative, lose it.
set scheduled_pins {}
set scheduled_macros 0
foreach master $macro_schedule_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    incr scheduled_macros
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if {![string match *BIST* [get_name $pin]]} {
        lappend scheduled_pins $pin
      }
    }
  }
}
set_clock_latency -clock clk [expr {-$macro_schedule_early}] $scheduled_pins
puts [format "macro schedule: %d clock pins of %d macros %.2f ns early" [llength $scheduled_pins] $scheduled_macros \
  $macro_schedule_early]
