# Attempt 4 at 72% (run r18): attempt 2 with global placement driven by routability as well as timing
source e0/attempts/bands_72.tcl
set place_routability_driven 1
