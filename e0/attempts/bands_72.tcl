# Attempt 2 at 72% (run r18): E0's plan in its first outline: lane band boxes, edge flops beside their pins and the
# mouth blockages, as E0's settings have them, without the relief at the observation rows' west ends, which came later
source e0/settings.tcl
set core_width 2723.04
set core_height 1825.74
set start_utilization 0.72
unset observation_corner_blockage
