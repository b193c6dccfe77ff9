# Kit views at the slow and fast corners

define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
