# Receiver block cpm_rx: targets of the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 100,000 cells, since synthesis settings alone move the count by half
cells = 200000

[limits]
# the block's share of the 3% static drop per rail; the chip's grid above its TopMetal1 pins takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Ports: drive and load everywhere, budgets by interface and mode

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Throughput: clk cycles a lane spends on one 512-symbol burst at eight iterations

[[goal]]
figure = "bench_lane_cycles"
max = 18500

# Outline: the die fixed at RTL freeze. The core of 2,941.92 x 1,961.82 um (3:2, long side west to east) holds
# the frozen netlist's cells, spare cells and the fifteen SRAMs at 62% utilization; with its margins the die is
# 2,964.96 x 1,984.50 um.

[[goal]]
figure = "die_area_um2"
max = 5884000
