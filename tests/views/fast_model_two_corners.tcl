# Fast timing model written in a session with the slow corner loaded too
# OpenSTA then writes the slow corner's delays into the model, although the fast scene is named.

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(VIEW_LAYOUT).def
read_sdc $::env(VIEWS_DIR)/$::env(DESIGN)_model_fast.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(VIEW_LAYOUT)_slow.spef
read_spef -corner fast $::env(VIEW_LAYOUT)_fast.spef
write_timing_model -scene fast -library_name $::env(DESIGN)_fast $::env(VIEW_OUT)
