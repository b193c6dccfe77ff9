# ECO settings of revision E0, read by the ECO stage after e0/settings.tcl

# Power recovery
# With 0.1 ns of setup slack kept, the recovery resized 2,127 cells and the workload drew 115.003 mW, still over the
# specification's 115 mW (run r18). It keeps 0.05 ns instead.
set eco_recover_power {100 0.05}
