# cpm_rx scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks reg_clk]

# Test controls
# Shift mode holds the scan enable high, so every flop loads from its chain and the lane clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so the resets bypass their synchronizers and come straight from the ports.
set_case_analysis 1 [get_ports test_mode]

# Environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set shell_clock [at_mean_arrival reg_clk]
set half_period 20.0

# Sample interface and decoded output
set core_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_sob smp_eob dec_ready}]
set_input_delay {*}$core_clock -max $half_period $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {smp_ready dec_valid dec_data[*] dec_last dec_desc[*]}]
set_output_delay {*}$core_clock -max $half_period $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$shell_clock -max $half_period $register_inputs
set_input_delay {*}$shell_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$shell_clock -max $half_period $register_outputs
set_output_delay {*}$shell_clock -min 0.0 $register_outputs

# Scan ports
# Chains 0 to 14 shift on clk and chain 15 on reg_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max $half_period [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $half_period [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$shell_clock -max $half_period [get_ports {scan_in[15]}]
set_input_delay {*}$shell_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$shell_clock -max $half_period [get_ports {scan_out[15]}]
set_output_delay {*}$shell_clock -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous resets
# With test_mode high rst_n drives every core flop's clear directly. It is bounded to half the shift period, the budget of the other ports.
set_max_delay $half_period -ignore_clock_latency -from [get_ports rst_n]
# The tester releases rst_n with no clock running, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# With test_mode high reg_rst_n drives every register-port flop's clear directly, under the same bound as rst_n.
set_max_delay $half_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The tester releases reg_rst_n with no clock running, so it has no hold relation to reg_clk.
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossings
# Shift never captures a functional crossing, but the paths stay timed under the functional bound of one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossings from reg_clk to clk have no hold relation, as in functional mode.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The same bound holds from clk to reg_clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Crossings from clk to reg_clk have no hold relation, as in functional mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
