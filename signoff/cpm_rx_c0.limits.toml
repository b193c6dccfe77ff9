# Receiver block cpm_rx, revision C0 (full-layer speed grade): targets of the specification
#
# C0 keeps every target of B0, the same outline, the same sustained workload and B0's power bounds, and runs the
# core clock at 7.2 ns. The port budgets stay in nanoseconds, since they are the delays of the buses outside.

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
period_ns = 7.2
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

# Lane time of the same burst at 7.2 ns. B0 takes 16,681 cycles (133.4 us at 8.0 ns, 120.1 us at 7.2 ns); 125 us
# is 17,361 cycles, so added pipeline stages may cost at most 680 cycles a burst.

[[goal]]
figure = "lane_time_us"
value = "bench_lane_cycles * 0.0072"
max = 125

# Outline: the die fixed at RTL freeze. The core of 2,941.92 x 1,961.82 um (3:2, long side west to east) holds
# the frozen netlist's cells, spare cells and the fifteen SRAMs at 62% utilization; with its margins the die is
# 2,964.96 x 1,984.50 um.

[[goal]]
figure = "die_area_um2"
max = 5884000

# Power: sign-off's figure on the sustained workload at the typical corner, functional mode. B0 draws 103.1 mW at
# 8.0 ns; the chip's budget for the block stays 150 mW at the faster clock.

[[goal]]
figure = "power_mw"
max = 150

# Energy of the same workload. Its dynamic energy does not change with the clock, so the bound is 150 mW over the
# workload's 36,889 cycles at 7.2 ns (265.6 us), 39,840 nJ, rounded down. B0's 44,250 nJ would allow 166.6 mW here.

[[goal]]
figure = "workload_energy_nj"
max = 39800
