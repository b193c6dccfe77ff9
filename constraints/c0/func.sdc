# cpm_rx revision C0, functional mode

# Clocks
create_clock -name clk -period 7.2 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks reg_clk]

# Test controls
# Functional mode holds the scan enable low, so every flop captures its functional input and the lane clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# Sample interface
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_sob smp_eob}]
set_input_delay {*}$core_clock -max 5.2 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 5.2 [get_ports smp_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_ready]

# Decoded output
set_input_delay {*}$core_clock -max 3.6 [get_ports dec_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dec_ready]
set decoded_outputs [get_ports {dec_valid dec_data[*] dec_last dec_desc[*]}]
set_output_delay {*}$core_clock -max 3.6 $decoded_outputs
set_output_delay {*}$core_clock -min 0.0 $decoded_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$shell_clock -max 8.0 $register_inputs
set_input_delay {*}$shell_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$shell_clock -max 8.0 $register_outputs
set_output_delay {*}$shell_clock -min 0.0 $register_outputs

# Scan ports
# Functional mode neither loads nor observes the chains, so the scan inputs are only bounded, to one clk period.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The scan outputs need no bound here: each is its chain's last flop ANDed with scan_en, which this mode holds low.

# Asynchronous resets
# rst_n is asserted asynchronously and released through its reset synchronizer. Only the wire to the synchronizer is bounded, to one clk period.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since its release is resynchronized.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asserted asynchronously and released through its reset synchronizer. Only the wire to the synchronizer is bounded, to one clk period.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold relation to reg_clk, since its release is resynchronized.
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossings
# The four-phase handshake holds request, address and data stable until the far side has synchronized the request, so skew between bits only has to stay under one clk period.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The handshake makes reg_clk to clk crossings free of any hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and read data cross back under the same handshake and get the same bound.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The handshake makes clk to reg_clk crossings free of any hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
