name,figure,value
cpm_rx,bench_lane_cycles,16681
cpm_rx,cell_area_um2,2.19818e+06
cpm_rx,core_area_um2,5.77152e+06
cpm_rx,die_area_um2,5.88396e+06
cpm_rx,excepted_endpoints,4884
cpm_rx,exceptions,21
cpm_rx,hold_slack_ns,0.007937
cpm_rx,max_delays_ns,28
cpm_rx,period_ns,8
cpm_rx,power_mw,190.796
cpm_rx,setup_slack_ns,0.632062
cpm_rx,synth_cells,114392
cpm_rx,timed_endpoints,74524
cpm_rx,wire_length_um,6.81105e+06
