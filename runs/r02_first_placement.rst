r02: first placement on the designed floorplan
==============================================

``make place`` at commit af7d6e2, 8 threads, from a clean build folder: synthesis,
floorplan with the fifteen macros in their lane bands, scan swap (18,060 flops), power
grid, global placement, scan stitching (15 chains of about 1,134 flops on ``clk``, one
of 79 on ``reg_clk``), repair and detailed placement. The whole run took 67 s.

The core is sized from the netlist, scan flops counted at their scan size, 2% added for
spare cells, at 62% and 3:2. That gives 2,941.92 by 1,961.82 um, a little larger than
the plan's 2,840 by 1,890 um, because the cells came out about 115,000 rather than
100,000. Placed utilization is 63%.

Placed setup is met: WNS +0.55 ns, TNS 0. The paths the review asked to see:

==============================================  =========  ==========================
path                                            slack      note
==============================================  =========  ==========================
metric store ``A_DOUT`` to its capture flop     +0.55 ns   6.80 ns clock-to-output (R8)
inner add-compare-select loop                   +1.29 ns
outer add-compare-select loop                   +1.02 ns
``smp_ready`` flop to port                      +1.37 ns   5.2 ns budget outside
``smp_valid`` to the sample flop                +1.80 ns
``dec_ready`` to the output registers           +1.64 ns
``dec_*`` registers to the ports                +1.96 ns
==============================================  =========  ==========================

The worst path is the SRAM read, as finding R8 expected::

    gen_lane[1].u_lane.u_metric.u_macro/A_DOUT[3]   6.80    6.80 ^
    rebuffer3913/Y (sg13g2_inv_8)                   0.05    6.85 v
    rebuffer3914/Y (sg13g2_inv_2)                   0.03    6.88 ^
    ...u_metric.read_data[3]$_DFF_P_/D                       6.88
    library setup time                              -0.32    7.43
    slack (MET)                                              0.55

The inverter pair between the pin and the flop comes from timing-driven placement and
costs 0.08 ns. The density map shows the cells at an even density over each band, in the channel
between its rows, west of the LLR and metric row and east of the observation row, as the
staggered rows intend (R9). No region beside the SRAMs stands out as packed.

Hold is not repaired at this stage. The worst hold paths (-0.59 ns into the observation
SRAMs' ``A_DIN``, -0.21 ns on ``reg_rdata``) are for the clock-tree stage to fix at the
fast corner.

The power grid was checked once with OpenROAD's IR analysis on this placement, fed over
the TopMetal1 straps: cells within 1.35%, SRAM supply pins within 0.02%, except within
30 um of the three lane clock gates (about 11%), which drive unbuffered 5,200-sink clock
nets before the tree. This figure is from a typical-corner estimate of 193 mW at 20%
toggle, not from sign-off, and has to be taken again after the tree.
