# Receiver block cpm_rx, revision D0 (two-lane derivative in its own outline): targets of the specification
#
# D0 is C0 with two lanes in a smaller die. It keeps C0's clocks, periods, uncertainties and port budgets in every
# mode, C0's lane time, and the chip's pins on the same edges in the same order; its outline, cells and power follow
# the two lanes.

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 80,000 cells of two lanes (about 36,900 a lane and 6,100 outside the lanes), since
# synthesis settings alone move the count by half
cells = 160000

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

# Lane time of the same burst at 7.2 ns. The three-lane block takes 16,681 cycles (120.1 us); 125 us is 17,361
# cycles.

[[goal]]
figure = "lane_time_us"
value = "bench_lane_cycles * 0.0072"
max = 125

# Outline: about 80,000 cells at their scan size with 2% spare cells (about 1.42 mm2) and the ten SRAMs (1.027 mm2)
# at 62% starting utilization ask for about 3.95 mm2 of core, 2,435 x 1,623 um at 3:2 (long side west to east), and a
# die of about 4.05 mm2 with the margins of the three-lane block. The outline itself comes from the measured netlist;
# this bound, set before that, allows the cell area 5% over the estimate (a core of about 2,468 x 1,646 um).

[[goal]]
figure = "die_area_um2"
max = 4160000

# Power: sign-off's figure on the sustained workload at the typical corner, functional mode, at 7.2 ns. The smaller
# payload's budget for the block is two thirds of the three-lane block's 150 mW.

[[goal]]
figure = "power_mw"
max = 100

# Energy of the same workload: the same six bursts, which two lanes take three at a time. The three-lane run of
# 36,889 cycles is its last lane's start after three loads of 1,024 cycles, two bursts of 16,681 and a tail of about
# 455; with two lanes that is 2,048 + 3 x 16,681 + 455, about 52,550 cycles (378.4 us). The bound is 100 mW over that
# run, rounded down, so that slower decoding cannot buy the power bound.

[[goal]]
figure = "workload_energy_nj"
max = 37800
