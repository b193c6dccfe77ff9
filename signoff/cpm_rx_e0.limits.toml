# Receiver block cpm_rx, revision E0 (area recovery of C0): targets of the specification
#
# E0 is C0 in a smaller die. It keeps C0's clocks, periods, uncertainties and port budgets in every mode, C0's lane
# time and the chip's pins on the same edges in the same order; its outline comes from its netlist at 72% starting
# utilization, and its power may not rise with the density.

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

# Outline: about 2.00 mm2 of cells at their scan size with 2% spare cells and the fifteen SRAMs (1.540 mm2) at 72%
# starting utilization ask for about 4.97 mm2 of core, 2,724 x 1,826 um at 3:2 (long side west to east) in three bands
# of whole rows, and a die of about 5.08 mm2 with the margins of A0. The outline itself comes from the measured netlist;
# this bound, set before that, allows the cell area 5% over the estimate and whole rows and sites.

[[goal]]
figure = "die_area_um2"
max = 5230000

# Power: sign-off's figure on the sustained workload at the typical corner, functional mode, at 7.2 ns. C0 draws
# 110.9 mW; the denser layout may add hold and repair buffers, but no more than about 4%.

[[goal]]
figure = "power_mw"
max = 115

# Energy of the same workload: 115 mW over its 36,889 cycles at 7.2 ns (265.6 us), rounded down, so that slower
# decoding cannot buy the power bound.

[[goal]]
figure = "workload_energy_nj"
max = 30500
