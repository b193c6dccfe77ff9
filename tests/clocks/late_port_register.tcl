# Failing case of the clock check: the ready register's clock pin behind a chain of small buffers

source flow/corners.tcl
read_db $::env(CHECK_ODB)
set pin [get_pins {u_dispatcher.smp_ready$_DFF_PP0_/CLK}]
for {set index 0} {$index < 6} {incr index} {
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -buffer_name late_clock_$index -net_name late_clock_$index
}
write_db $::env(BAD_ODB)
