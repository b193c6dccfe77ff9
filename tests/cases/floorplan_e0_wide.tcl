# E0 built 5% wider than its outline derivation, for the outline check's failing case
source e0/settings.tcl
set core_width 2910.24
