# Failing case of the SRAM clock schedule: each 512-word macro clocked from the leaf net of one of its capture flops

source flow/corners.tcl
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set masters {RM_IHPSG13_1P_512x64* RM_IHPSG13_2P_512x16*}
if {[info exists ::env(MACRO_SCHEDULE_MASTERS)] && [string trim $::env(MACRO_SCHEDULE_MASTERS)] ne ""} {
  set masters $::env(MACRO_SCHEDULE_MASTERS)
}

set moved 0
foreach master $masters {
  foreach macro [get_cells -filter "ref_name =~ $master"] {

    # Leaf net of the first capture flop
    set flop_net ""
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
      set net [get_nets -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![get_property $cell is_sequential]} {
          continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $pin is_clock]} {
            set flop_net [get_nets -of_objects $pin]
            break
          }
        }
        if {$flop_net ne ""} {
          break
        }
      }
      if {$flop_net ne ""} {
        break
      }
    }
    # Where repair buffered the read data, the first register behind the buffers
    if {$flop_net eq ""} {
      foreach output [get_pins -of_objects $macro -filter "direction == output"] {
        foreach cell [all_fanout -from $output -endpoints_only -only_cells -flat] {
          if {![get_property $cell is_sequential] || [get_property $cell is_macro]} {
            continue
          }
          foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
              set flop_net [get_nets -of_objects $pin]
              break
            }
          }
          if {$flop_net ne ""} {
            break
          }
        }
        if {$flop_net ne ""} {
          break
        }
      }
    }
    if {$flop_net eq ""} {
      error "no capture flop found for [get_full_name $macro]"
    }

    # Clocked pins onto that net
    # The BIST clock pins carry no clock and stay tied.
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![get_property $pin is_clock] || ![llength [get_property $pin clocks]]} {
        continue
      }
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $flop_net $pin
      puts "[get_full_name $pin] moved to [get_full_name $flop_net]"
      incr moved
    }
  }
}
if {!$moved} {
  error "no macro clock pin of $masters was moved"
}
write_db $::env(BAD_ODB)
