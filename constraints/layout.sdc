# cpm_rx layout constraints: functional mode with the test controls free

source constraints/func.sdc

# Test controls
# The layout leaves scan_en and test_mode free, so that shift paths between scan flops and from the scan ports get hold repair.
# Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan ports
# Shift mode gives the scan ports a minimum delay of 0 against the mean arrival, which the layout must hold here too.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$shell_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$shell_clock -min 0.0 [get_ports {scan_out[15]}]
