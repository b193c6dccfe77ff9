name,figure,value
cpm_rx,spare_cells,3525
cpm_rx,spare_cells_used,0
cpm_rx,spare_cells_left,3525
cpm_rx_a1,spare_cells,3525
cpm_rx_a1,spare_cells_used,86
cpm_rx_a1,spare_cells_taken,86
cpm_rx_a1,spare_cells_left,3439
cpm_rx_a2,spare_cells,3525
cpm_rx_a2,spare_cells_used,93
cpm_rx_a2,spare_cells_taken,7
cpm_rx_a2,spare_cells_left,3432
