name,figure,value
cpm_rx,bench_lane_cycles,16681
cpm_rx,cell_area_um2,2.20235e+06
cpm_rx,core_area_um2,5.77152e+06
cpm_rx,die_area_um2,5.88396e+06
cpm_rx,excepted_endpoints,4888
cpm_rx,exceptions,21
cpm_rx,hold_slack_ns,0.092832
cpm_rx,max_delays_ns,28
cpm_rx,period_ns,8
cpm_rx,power_mw,190.84
cpm_rx,setup_slack_ns,0.631867
cpm_rx,synth_cells,114485
cpm_rx,timed_endpoints,74526
cpm_rx,wire_length_um,6.81842e+06
cpm_rx_a1,bench_lane_cycles,16681
cpm_rx_a1,cell_area_um2,2.20235e+06
cpm_rx_a1,core_area_um2,5.77152e+06
cpm_rx_a1,die_area_um2,5.88396e+06
cpm_rx_a1,excepted_endpoints,4894
cpm_rx_a1,exceptions,21
cpm_rx_a1,hold_slack_ns,0.092832
cpm_rx_a1,max_delays_ns,28
cpm_rx_a1,period_ns,8
cpm_rx_a1,power_mw,190.074
cpm_rx_a1,setup_slack_ns,0.63462
cpm_rx_a1,synth_cells,114765
cpm_rx_a1,timed_endpoints,74544
cpm_rx_a1,wire_length_um,6.85706e+06
cpm_rx_a2,bench_lane_cycles,16681
cpm_rx_a2,cell_area_um2,2.20235e+06
cpm_rx_a2,core_area_um2,5.77152e+06
cpm_rx_a2,die_area_um2,5.88396e+06
cpm_rx_a2,excepted_endpoints,4894
cpm_rx_a2,exceptions,21
cpm_rx_a2,hold_slack_ns,0.092832
cpm_rx_a2,max_delays_ns,28
cpm_rx_a2,period_ns,8
cpm_rx_a2,power_mw,190.101
cpm_rx_a2,setup_slack_ns,0.63462
cpm_rx_a2,synth_cells,114435
cpm_rx_a2,timed_endpoints,74544
cpm_rx_a2,wire_length_um,6.86173e+06
cpm_rx_b0,bench_lane_cycles,16681
cpm_rx_b0,cell_area_um2,2.21408e+06
cpm_rx_b0,core_area_um2,5.77152e+06
cpm_rx_b0,die_area_um2,5.88396e+06
cpm_rx_b0,excepted_endpoints,4902
cpm_rx_b0,exceptions,21
cpm_rx_b0,hold_slack_ns,0.098739
cpm_rx_b0,max_delays_ns,28
cpm_rx_b0,period_ns,8
cpm_rx_b0,power_mw,103.135
cpm_rx_b0,setup_slack_ns,0.583695
cpm_rx_b0,synth_cells,114663
cpm_rx_b0,timed_endpoints,74544
cpm_rx_b0,wire_length_um,7.22108e+06
cpm_rx_c0,bench_lane_cycles,16681
cpm_rx_c0,cell_area_um2,2.22469e+06
cpm_rx_c0,core_area_um2,5.77152e+06
cpm_rx_c0,die_area_um2,5.88396e+06
cpm_rx_c0,excepted_endpoints,4908
cpm_rx_c0,exceptions,21
cpm_rx_c0,hold_slack_ns,0.068465
cpm_rx_c0,lane_time_us,120.103
cpm_rx_c0,max_delays_ns,35.2
cpm_rx_c0,period_ns,7.2
cpm_rx_c0,power_mw,110.876
cpm_rx_c0,setup_slack_ns,0.182288
cpm_rx_c0,synth_cells,114688
cpm_rx_c0,timed_endpoints,74562
cpm_rx_c0,wire_length_um,7.25219e+06
cpm_rx_d0,bench_lane_cycles,16681
cpm_rx_d0,cell_area_um2,1.5345e+06
cpm_rx_d0,core_area_um2,3.91776e+06
cpm_rx_d0,die_area_um2,4.01048e+06
cpm_rx_d0,excepted_endpoints,4064
cpm_rx_d0,exceptions,21
cpm_rx_d0,hold_slack_ns,0.068081
cpm_rx_d0,lane_time_us,120.103
cpm_rx_d0,max_delays_ns,35.2
cpm_rx_d0,period_ns,7.2
cpm_rx_d0,power_mw,78.9422
cpm_rx_d0,setup_slack_ns,0.125927
cpm_rx_d0,synth_cells,78215
cpm_rx_d0,timed_endpoints,52150
cpm_rx_d0,wire_length_um,4.6569e+06
cpm_rx_e0,bench_lane_cycles,16681
cpm_rx_e0,cell_area_um2,2.2311e+06
cpm_rx_e0,core_area_um2,5.12293e+06
cpm_rx_e0,die_area_um2,5.2289e+06
cpm_rx_e0,excepted_endpoints,4908
cpm_rx_e0,exceptions,21
cpm_rx_e0,hold_slack_ns,0.07235
cpm_rx_e0,lane_time_us,120.103
cpm_rx_e0,max_delays_ns,35.2
cpm_rx_e0,period_ns,7.2
cpm_rx_e0,power_mw,112.338
cpm_rx_e0,setup_slack_ns,0.038151
cpm_rx_e0,synth_cells,114874
cpm_rx_e0,timed_endpoints,74576
cpm_rx_e0,wire_length_um,8.4403e+06
