# cpm_rx revision C0, layout constraints: functional mode with the test controls free

source constraints/c0/func.sdc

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

# SRAM read outputs
# The 512-word SRAMs' clock-to-output grows with the load on their read data, so the layout keeps each such net under
# 10 fF, with the capture flop at the pin.
set slow_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist || ref_name == RM_IHPSG13_2P_512x16_c2_bm_bist"]
set_max_capacitance 0.010 [get_pins -of_objects $slow_srams -filter "direction == output"]
