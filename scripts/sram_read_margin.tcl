# Read margin of the 512-word SRAMs on a routed layout: for each macro, the worst setup slack of the paths from its
# outputs at the slow corner and at the fast one; with the lead that the clock check gives, the least lead that the
# reads need is the lead less this slack.

source flow/corners.tcl
if {[info exists ::env(PNR_NAMES)]} {
  source $::env(PNR_NAMES)
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(CHECK_SPEF)_slow.spef
read_spef -corner fast $::env(CHECK_SPEF)_fast.spef

foreach master {RM_IHPSG13_1P_512x64* RM_IHPSG13_2P_512x16*} {
  foreach macro [get_cells -filter "ref_name =~ $master"] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    foreach corner {slow fast} {
      set path [find_timing_paths -from $outputs -path_delay max -corner $corner -group_path_count 1]
      if {[llength $path] == 0} {
        error "sram read margin: no read path from [get_full_name $macro] at $corner"
      }
      set slack [get_property [lindex $path 0] slack]
      puts [format "sram read margin: %s %s worst read slack %.3f ns" [get_full_name $macro] $corner $slack]
    }
  }
}
