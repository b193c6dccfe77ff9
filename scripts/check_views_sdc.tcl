# Setup and hold slack of every port at one view corner, under one SDC on the routed netlist
# The project's constraints are read with the sign-off helper, as sign-off reads them. A view is read without it.

set layout $::env(CHECK_LAYOUT)
set with_helper $::env(CHECK_HELPER)

# One corner a session, as the SDC views were written and as sign-off times them
set corners [list $::env(CHECK_CORNER)]
define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $layout.v
link_design $::env(DESIGN)
foreach corner $corners {
  if {$corner eq "typ"} {
    read_spef -corner $corner $layout.spef
  } else {
    read_spef -corner $corner ${layout}_$corner.spef
  }
}

if {$with_helper} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {!$with_helper} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "$::env(CHECK_SDC) defines $command"
    }
  }
}

# Worst slack through each port, in ns, or INF where no check reaches it
set out [open $::env(CHECK_OUT).new w]
foreach port [get_ports *] {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set worst INF
      foreach path_end [sta::find_timing_paths $side $port -path_delay $delay -corner [sta::find_corner $corner] \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "INF"} {
        set worst [format %.6f $worst]
      }
      lappend slacks $worst
    }
    puts $out "[get_full_name $port] $corner [join $slacks]"
  }
}
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "ports: [llength [get_ports *]]"
