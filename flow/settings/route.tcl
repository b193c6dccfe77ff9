# Routing settings

# Global routing capacity held back per layer
# With 0.65 on Metal2 and 0.5 on Metal3, some 45 gcell edges at the mouths of lane 2's observation buffers and
# lane 1's metric store stayed over capacity, though every one had free tracks.
set layer_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}

set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Options of the repair of slew and load on global routes and in the ECO stage
set repair_design_options {}

# Gcells over the adjusted capacity that a revision accepts at global route
set route_overflow_limit 0

set route_setup_margin 0.02
set route_hold_margin 0.10
# Hold miss at global route, ns, beyond which detailed routing does not start; the ECO stage repairs hold on the
# routed database.
set route_hold_gate 0.05
# Sign-off asks for 0.05 ns of hold at the fast corner. The ECO repairs to 0.065 ns, since the routes of its own
# buffers and the cells that legalization moves take a few ps back.
set eco_hold_margin 0.065

# Fill cells only: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Settings of another revision, where one is named
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
