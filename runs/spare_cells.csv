name,figure,value
cpm_rx_before_port_eco,spare_cells,3525
cpm_rx_before_port_eco,spare_cells_used,0
cpm_rx_before_port_eco,spare_cells_left,3525
cpm_rx,spare_cells,3525
cpm_rx,spare_cells_used,19
cpm_rx,spare_cells_taken,19
cpm_rx,spare_cells_left,3506
cpm_rx_a1,spare_cells,3525
cpm_rx_a1,spare_cells_used,105
cpm_rx_a1,spare_cells_taken,86
cpm_rx_a1,spare_cells_left,3420
cpm_rx_a2,spare_cells,3525
cpm_rx_a2,spare_cells_used,112
cpm_rx_a2,spare_cells_taken,7
cpm_rx_a2,spare_cells_left,3413
