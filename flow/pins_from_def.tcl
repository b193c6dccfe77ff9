# Pins copied from a reference layout
# A revision that replaces another in the chip keeps every signal pin's layer, size and place, so each is placed as the
# reference DEF has it. The supply pins come from the grid.
set reference [open $::env(PIN_REFERENCE_DEF)]
set in_pins 0
set pin_count 0
set name ""
while {[gets $reference line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> pin special]} {
    set name [expr {$special eq "" ? $pin : ""}]
    continue
  }
  if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set pin_layer $layer
    set pin_width [expr {($x1 - $x0) / double($dbu)}]
    set pin_height [expr {($y1 - $y0) / double($dbu)}]
    set pin_x [expr {($x0 + $x1) / 2.0}]
    set pin_y [expr {($y0 + $y1) / 2.0}]
  }
  if {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {($x + $pin_x) / $dbu}] [expr {($y + $pin_y) / $dbu}]] \
      -pin_size [list $pin_width $pin_height] -placed_status
    incr pin_count
    set name ""
  }
}
close $reference
puts "pins: $pin_count placed as in $::env(PIN_REFERENCE_DEF)"
