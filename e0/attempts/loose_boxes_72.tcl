# Attempt 3 at 72% (run r18): attempt 2 with the lane band boxes filled to 0.45 and kept 20 um from the bands' edges,
# and the mouths kept to 40% for 15 um
source e0/attempts/bands_72.tcl
set lane_band_density 0.45
set lane_band_margin 20.0
set macro_mouth_blockage {15.0 40}
