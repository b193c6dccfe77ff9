# Routing settings that reach into the chip's layer, which the floorplan check must reject
set signal_layer_top TopMetal2
set top_supply_layer TopMetal2
