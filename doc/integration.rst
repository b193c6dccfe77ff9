cpm_rx integration notes
========================

``cpm_rx`` is a flat hard block in IHP SG13G2: the CPM turbo receiver with three decoding
lanes, 15 SRAM macros and about 115,000 cells, running its core at 125 MHz (``clk``) and
its register port at 50 MHz (``reg_clk``). Three revisions ship. A0 is the signed-off layout.
A1 is a metal-only respin of A0 that changes two small pieces of logic inside the lanes. A2
is a metal-only respin of A1 that also starts the outer decoder on the encoder's start
state. All three have the same outline, pins, cells, clock tree and scan chains.

Every figure here was measured on the layouts themselves. A0 is the layout that the flow
builds at commit eb069c6. No input of the flow has changed since then, up to commit 5bf3c87,
at which these notes were written. A1 is the layout that ``make a1 a1_gds`` builds from A0
at commit 5bf3c87 (run record r09). A2 is the layout that ``make a2 a2_gds`` builds from A1,
and its figures come from the release run of run record r12. Each section names the run or
script that gave its figures.

Outline
-------

The die is 2,964.96 by 1,984.50 um, with its origin at the lower left corner. The core is
inset by 11.52 um on the west and east and by 11.34 um on the south and north. Signals are
routed on Metal1 to Metal5, and the block's power grid uses Metal5 and TopMetal1. Nothing is
drawn on TopMetal2, which belongs to the chip.

Pins
----

Every signal pin is a shape 0.2 um wide that reaches 0.72 um into the die from its edge.
Pins are on Metal3 on the west and east edges, 0.84 um apart, and on Metal2 on the south and
north edges, 0.96 um apart. The tables give each pin's centre along its edge, measured from
the die's lower left corner. They were written by ``scripts/pin_table.py`` from A0's DEF,
and the script prints the same tables for A1's DEF.

Samples, west edge (26 pins):

==========  ======  ======  ==================
port        dir     layer   y (um)
==========  ======  ======  ==================
rst_n       input   Metal3  665.70
clk         input   Metal3  666.54
smp_sob     input   Metal3  901.74
smp_valid   input   Metal3  905.10
smp_eob     input   Metal3  905.94
smp_ready   output  Metal3  914.34
smp_i[9:0]  input   Metal3  924.42 to 1,058.82
smp_q[9:0]  input   Metal3  937.02 to 1,066.38
==========  ======  ======  ==================

Decoded output, east edge (59 pins):

==============  ======  ======  ====================
port            dir     layer   y (um)
==============  ======  ======  ====================
dec_desc[23:0]  output  Metal3  1,032.78 to 1,084.86
dec_data[31:0]  output  Metal3  1,045.38 to 1,116.78
dec_valid       output  Metal3  1,051.26
dec_ready       input   Metal3  1,053.78
dec_last        output  Metal3  1,054.62
==============  ======  ======  ====================

Register port, south edge (77 pins):

===============  ======  ======  ================
port             dir     layer   x (um)
===============  ======  ======  ================
reg_wdata[31:0]  input   Metal2  54.24 to 190.56
reg_rdata[31:0]  output  Metal2  99.36 to 195.36
reg_clk          input   Metal2  137.76
reg_addr[7:0]    input   Metal2  142.56 to 156.00
reg_we           input   Metal2  146.40
reg_req          input   Metal2  167.52
reg_rst_n        input   Metal2  170.40
reg_ack          output  Metal2  173.28
===============  ======  ======  ================

Test, north edge (34 pins):

================  ======  ======  ====================
port              dir     layer   x (um)
================  ======  ======  ====================
scan_en           input   Metal2  1,921.44
test_mode         input   Metal2  1,922.40
scan_in[15,9:1]   input   Metal2  1,923.36 to 1,932.00
scan_out[15:0]    output  Metal2  2,418.72 to 2,437.92
scan_in[14:10,0]  input   Metal2  2,946.72 to 2,951.52
================  ======  ======  ====================

The buses of one interface are interleaved along the edge, so a range gives the first and
last bit's place, not a block of consecutive pins. Note that ``clk`` and ``rst_n`` sit about
240 um south of the sample bus.

Supply
------

``VDD`` and ``VSS`` each have one pin of 48 TopMetal1 shapes, all 2.2 um wide and running
north to south. Of these, 39 are straps over the full core height (y = 11.1 to 1,973.8 um)
at a pitch of 75.6 um, the ``VDD`` straps from x = 62.92 to 2,935.72 um and each ``VSS``
strap 37.8 um west of a ``VDD`` strap (x = 25.12 to 2,897.92 um). The other nine of each net
are shorter pieces in three columns, at x = 1,109.54, 1,127.78 and 1,941.74 um for ``VDD``
and 4.56 um further east for ``VSS``. The chip's TopMetal2 straps should cross the block
west to east and drop vias onto every full strap of both nets. The specification ("Power
grid") shows that a strap fed only at its north and south ends would still stay within the
block's share.

The 3% static drop allowed per rail (36 mV at 1.2 V) is shared between the chip's grid down
to the TopMetal1 pins and the block's own grid below them, because the two drops add.

====  ======================  ======================  ===========================
rail  chip, down to the pins  block, below the pins   measured in the block
====  ======================  ======================  ===========================
VDD   2%, 24 mV               1%, 12 mV               1.28 mV (0.11%)
VSS   2%, 24 mV               1%, 12 mV               1.91 mV (0.16%)
====  ======================  ======================  ===========================

The measured drops come from sign-off's static analysis on the sustained workload, with
the supplies fed over the block's TopMetal1 pins, in the release runs of both revisions
(run record r11): 0.107% (VDD) and 0.159% (VSS) for A0 and for A1 alike. The block drew
190.8 mW (A0) and 190.1 mW (A1) at the typical corner there, about 159 mA a rail. A2's
release run (run record r12) gave 0.109% (1.30 mV) and 0.160% (1.92 mV) at 190.1 mW.

Clocks
------

``clk`` reaches 17,287 flops and the 21 clock pins of the SRAMs through the block's own
tree. Each lane's flops and SRAMs sit behind that lane's clock gate. ``reg_clk`` reaches
the 80 flops of the register port shell. Before release 5.2 the counts were 17,288 and 79:
the shell's request flag is a spare flop that the register port ECO moved from a ``clk``
leaf to a ``reg_clk`` leaf. The table below was measured on the layouts of release 1.0,
before that move, and was not measured again. The table gives the insertion delay from the
block's clock pin in mode ``func``, taken midway between the early and late arrival of the
5% OCV derates. It was measured with ``scripts/clock_latency.tcl``, which reads each
layout's DEF and one corner's SPEF in a session of its own (slow 1.08 V 125 C, typical
1.2 V 25 C, fast 1.32 V -40 C). For A0 the means agree within 1 ps with sign-off's timing
checks of the same layout.

=========  ==================  ======  =====================  =====================
clock      sinks               corner  A0 mean, spread (ns)   A1 mean, spread (ns)
=========  ==================  ======  =====================  =====================
clk        17,288 flops        slow    2.015, 1.890 to 2.095  2.029, 1.895 to 2.142
clk        17,288 flops        typ     1.293, 1.195 to 1.367  1.303, 1.198 to 1.394
clk        17,288 flops        fast    0.881, 0.801 to 0.947  0.887, 0.803 to 0.959
clk        21 SRAM clock pins  slow    1.949, 1.869 to 1.994  1.966, 1.874 to 2.029
clk        21 SRAM clock pins  typ     1.255, 1.185 to 1.302  1.266, 1.188 to 1.327
clk        21 SRAM clock pins  fast    0.858, 0.799 to 0.897  0.866, 0.801 to 0.918
reg_clk    79 flops            slow    0.360, 0.356 to 0.363  as A0
reg_clk    79 flops            typ     0.228, 0.224 to 0.231  as A0
reg_clk    79 flops            fast    0.152, 0.148 to 0.155  as A0
=========  ==================  ======  =====================  =====================

The SRAM clock pins are reached earlier than the flops on purpose, because the SRAMs'
inputs have negative setup time (specification, "SRAM read timing"). A1 has the same tree,
but its new wires add coupling capacitance to some clock nets, which moves the ``clk``
figures by up to 47 ps. A2's figures equal A1's within 1 ps at every corner, and its port
registers are at most 44 ps (slow), 32 ps (typical) and 29 ps (fast) from the mean, as
A1's are (``scripts/clock_latency.tcl`` and ``make check_clocks_a2`` on A2's layout).

The port registers are the flops that capture from a data input or launch into a data
output of the sample, output and register interfaces. Their clock arrival, against the mean
arrival of all flops of their clock, is what the port budgets rest on.

=========  =========================  ======  ===============  ========  ========
clock      port registers             corner  A0 spread (ns)   A0 worst  A1 worst
=========  =========================  ======  ===============  ========  ========
clk        24 sample, 117 output      slow    1.987 to 2.065   50 ps     44 ps
clk        24 sample, 117 output      typ     1.265 to 1.311   28 ps     32 ps
clk        24 sample, 117 output      fast    0.855 to 0.892   26 ps     29 ps
reg_clk    75 register port           slow    0.356 to 0.363   3 ps      3 ps
reg_clk    75 register port           typ     0.224 to 0.231   4 ps      4 ps
reg_clk    75 register port           fast    0.148 to 0.155   4 ps      4 ps
=========  =========================  ======  ===============  ========  ========

"Worst" is the largest distance of a port register from the mean. The limit is 300 ps.
``make check_clocks`` reads the same SPEF files and reports the same figures for A0.

For the chip's clock tree, each clock pin of the block is a sink that must be reached
earlier than the chip's own flops by the block's mean insertion delay, so that the chip's
flops at the three interfaces are clocked together with the block's port registers. The
two clocks are asynchronous, and the register handshake crosses between them through
synchronizers, so ``clk`` and ``reg_clk`` need not be balanced against each other. The
Liberty views already contain the insertion delay in every arc (``clk`` to ``smp_ready`` is
2.85 ns at the slow corner with the sharpest clock edge and the smallest load, of which
2.0 ns is the tree). The port delays of the SDC views count from the mean arrival at the
block's registers.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop
synchronizers. Each must be held low for at least 80 ns (four ``reg_clk`` periods) with
both clocks running, which covers the synchronizers, the return to idle of the register
handshake on the other side and every pipeline stage (interface description, "Resets").

===========  ===============================  ============================================
reset        clears                           first transfer after the release
===========  ===============================  ============================================
rst_n        the core (lanes, dispatcher,     ``smp_ready`` rises at the third ``clk``
             output, registers) and the       edge after ``rst_n`` rises
             register port shell
reg_rst_n    the register port shell          a held ``reg_req`` is taken at the third
                                              ``reg_clk`` edge after the later of the two
                                              resets rises
===========  ===============================  ============================================

A core reset alone loses every sample, burst and word in flight, starts the sequence
numbers and counters again at 0 and returns every register to its reset value. Because it
also resets the shell, a register access in flight is dropped and repeated once after the
reset if the host still holds ``reg_req``, with the address, direction and data that it was
raised with, even where the host has changed the bus since ``reg_ack`` rose. A register port
reset alone only returns the shell to idle and lowers ``reg_ack``. An access in flight is
then either performed with its own address and data or not at all, and a request still held
after the release is served again with its own address and data. Samples and words are not
affected. The shell's request flag has no reset, so after power-up and after scan shift the
host must hold ``reg_req`` low at one rising ``reg_clk`` edge or more before it raises its
first request. A host that leaves its own reset with ``reg_req`` low already meets this.

Scan
----

Every flop is a scan flop, on one of 16 chains stitched by placement. Chains 0 to 14 shift
on ``clk`` and chain 15 on ``reg_clk``, so no chain mixes the two clocks. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``, and every chain is true (not inverted). The lengths
below were traced from A0's routed netlist of release 5.2 with the chain tracer of the scan
shift check (``make scan_shift``), and A1's netlist gives the same chains. The count
includes the two spare flops of every spare-cell group (282 in all), which are on the chains
already. One of them is the register port's request flag, which the register port ECO moved
from chain 14 to chain 15, just ahead of a held field; before release 5.2 those chains had
1,162 and 79 flops.

=====  =======  ======  ======
chain  clock    flops   spare
=====  =======  ======  ======
0      clk      1,149   16
1      clk      1,172   38
2      clk      1,156   22
3      clk      1,149   16
4      clk      1,152   18
5      clk      1,138   4
6      clk      1,168   34
7      clk      1,137   4
8      clk      1,156   22
9      clk      1,150   16
10     clk      1,146   12
11     clk      1,147   14
12     clk      1,162   28
13     clk      1,144   10
14     clk      1,161   27
15     reg_clk  80      1
all             17,367  282
=====  =======  ======  ======

In shift mode ``scan_en`` and ``test_mode`` are both high and both clocks run at 25 MHz
(40 ns). ``scan_en`` selects the scan input of every flop, opens the lanes' clock gates and
enables the scan outputs, which are held low while it is low. ``test_mode`` bypasses the
reset synchronizers, so that ``rst_n`` and ``reg_rst_n`` clear the flops directly and scan
controls every reset. With the longest chain at 1,172 flops, one load and unload takes
1,172 shift cycles, 46.9 us. The shift SDC view gives the scan ports half a period (20 ns)
each way from the mean clock arrival. In functional operation both controls must be held
low. Only the modes ``func`` and ``shift`` are timed, so capture with ``scan_en`` low and
``test_mode`` high is not a mode of its own in the views.

Register port request flag
--------------------------

Release 5.2 changes the register port shell of every revision, so that a request that the
host holds across a reset of either side is served again with the address, direction and
data that it was raised with (interface description, "Register port" and "Resets";
specification, "Register port request flag"). Nothing changes at the pins or in the
register map. Each revision takes the shell's request flag by a metal-only ECO on its closed
layout, from its spare cells: no cell is added, moved or resized, and every layer below
Metal1 is that of the layout before.

=========  ==========================  ===========  =====================
revision   request flag                spare cells  chain 15, chain 14
=========  ==========================  ===========  =====================
A0         spare_grid_1_0_sdfrbpq_1    19           80, 1,161
B0         spare_grid_0_0_sdfrbpq_1    20           80, 1,212
C0         spare_grid_0_0_sdfrbpq_1    20           80, 1,156
D0         spare_grid_0_0_sdfrbpq_1    20           80, 796
E0         spare_grid_0_0_sdfrbpq_1    19           80, 1,152
=========  ==========================  ===========  =====================

The flag comes off chain 14 in every revision and stands on the shell chain, chain 15, just
ahead of a held field. A1 and A2 are built on A0's layout with the flag. The ECO changes 38
to 41 nets beside the register port and the spare groups that it draws on. Where a figure in
the sections below does not name release 5.2, it was taken from the layout before the ECO;
the README gives each revision's sign-off figures of release 5.2.

Respin A1
---------

A1 changes nothing at the pins, and the register map is unchanged. Its pin tables, written
from A1's DEF, equal A0's. Sign-off's frozen check passes for the cells, their places, the
layers below Metal1, the pins and their order, the outline, the clock tree and the ports
(run record r09). Note that the ID register reads the same in both revisions, so software
cannot tell them apart by a register.

Two things change inside the lanes (specification, "Add-compare-select" and "Decision
register and the decision-changed flag"):

- Descriptor bit 17, reserved and 0 in A0, becomes the decision-changed flag. It is 1 when
  at least one decision of the burst's final iteration differs from the previous
  iteration's decision for the same bit, and always 0 for a burst decoded with one
  iteration. It is sampled once a burst, so it is the same on every word of the burst.
- The inner forward recursion of every lane starts with an offset of 32 on inner state 0
  instead of from equal metrics. The state is fixed by the metal (the offset cell of slot 0
  takes the start flag), and no register sets it. The start parity in ``CONTROL`` still
  picks the phase class, as in A0. Decoded words can therefore differ from A0's for the
  same input.

A1 passes sign-off with the release bars (run record r11), with setup slack of +0.635 ns at
the slow corner, hold slack of +0.093 ns at the fast corner in both modes, 190.1 mW at the typical corner, and the same
IR drop, DRC and LVS results as A0.

Spare cells after A1
~~~~~~~~~~~~~~~~~~~~

A0 has 141 spare groups of 25 cells each, 3,525 cells in all. Each group holds 2
``sdfrbpq_1`` scan flops on the lane's gated clock and chain, 4 ``nand2_1``, 4 ``nor2_1``,
2 ``a21oi_1``, 2 ``o21ai_1``, 2 ``a21o_1``, 2 ``xor2_1``, 1 ``mux2_1``, 2 ``inv_1``,
1 ``inv_4``, 2 ``buf_2`` and 1 ``buf_4`` (all ``sg13g2_``), with tied inputs. A0's register
port ECO takes 19 of them and A1 86, which leaves 3,420. The places below are group centres.
The counts were taken from A1's DEF (a spare counts as free while all its inputs are on its
group's tie cells), and they agree with the ECOs' own lists of the cells they rewired.

=======================  =================  ==================================================
group                    centre x, y (um)   left after A1
=======================  =================  ==================================================
spare_acs_lane0          1,904, 1,726       all 25
spare_acs_lane1          2,697, 1,210       all 25
spare_acs_lane2          1,984, 429         all 25
spare_decision_lane0     2,046, 1,189       7: nand2, a21oi, o21ai, xor2, mux2, buf_2, buf_4
spare_decision_lane1     2,347, 1,257       7: nand2, a21oi, o21ai, xor2, mux2, buf_2, buf_4
spare_decision_lane2     2,223, 987         8: as lane 0, and one inv_1
spare_grid_1             253, 100           17 (register port ECO), flag, gates, 3 buffers
spare_grid_0             91, 99             22 (register port ECO), no buffer left
spare_grid_2             417, 100           22 (register port ECO), no buffer left
spare_grid_8             254, 264           22 (register port ECO), no buffer left
spare_grid_7             91, 263            24 (register port ECO), a buf_2, the buf_4 left
spare_grid_9             417, 263           24 (register port ECO), a buf_2, the buf_4 left
spare_grid_25            1,074, 427         22, no buffer left
spare_grid_26            1,237, 421         22, no buffer left
spare_grid_40            2,215, 592         22, no buffer left
spare_grid_56            1,231, 917         22, no buffer left
spare_grid_70            1,069, 1,081       22, no buffer left
spare_grid_71            1,233, 1,081       22, no buffer left
spare_grid_72            1,400, 1,077       22, no buffer left
spare_grid_73            1,563, 1,081       23, the buf_4 is the only buffer left
spare_grid_28            1,561, 423         24, one buf_2 and the buf_4 left
spare_grid_59            1,727, 915         24, one buf_2 and the buf_4 left
spare_grid_75            1,889, 1,075       24, one buf_2 and the buf_4 left
spare_grid_77            2,218, 1,079       24, one buf_2 and the buf_4 left
spare_grid_78            2,380, 1,079       24, one buf_2 and the buf_4 left
spare_grid_101           1,237, 1,572       24, one buf_2 and the buf_4 left
spare_grid_102           1,394, 1,571       24, one buf_2 and the buf_4 left
spare_grid_104           1,726, 1,565       24, one buf_2 and the buf_4 left
spare_grid_105           1,888, 1,571       24, one buf_2 and the buf_4 left
spare_grid_117           1,400, 1,731       24, one buf_2 and the buf_4 left
other 111 grid groups    see below          all 25
=======================  =================  ==================================================

No spare flop is left beside the decision registers, since A1 takes both flops of each of
those groups. The grid groups ``spare_grid_0`` to ``spare_grid_134`` are placed around the
points of a grid of 18 columns by 12 rows, 163.44 um apart in x and 163.49 um in y, from
x = 93.24 um, y = 93.08 um. They are numbered row by row from the south-west corner, and
the points that fall on a macro, its halo or 20 um around it are left out. Note that A0's
register port ECO found 90 spare output pins covered by A0's wiring on every Metal2 track,
and A1's ECO 89, so a later metal-only change can reach those cells only if it moves other
wires.

Respin A2
---------

A2 changes nothing at the pins or in the register map, and sign-off's frozen check holds
it to A0's cells, places, layers below Metal1, pins and their order, outline, clock tree and
ports, as it does A1 (run record r12). The ID register reads the same in all three
revisions.

A2 keeps both of A1's changes and adds one (specification, "Respin A2"). The outer
decoder's forward recursion starts every pass with an offset of 32 on state 0, the state
that the outer encoder starts each burst in, instead of from equal metrics. Nothing sets it,
and the backward recursion is unchanged. For the same burst and configuration, A2's decoded
words can therefore differ from A1's, mostly in short bursts at low Es/N0. In the
specification's comparison, 11 of 600 bursts of 32 symbols at 8 dB Es/N0 decoded
differently, and none of 600 bursts of 64 or of 128 symbols. Where a burst differs, the
differing bits lie anywhere in it, about evenly over its four quarters, not only at its
start. The decision-changed flag of descriptor bit 17 can differ from A1's for the same
bursts.

A2 passes sign-off with the release bars (run record r12), with setup slack of +0.635 ns
at the slow corner, hold slack of +0.093 ns at the fast corner in both modes, and
190.1 mW at the typical corner.

Spare cells after A2
~~~~~~~~~~~~~~~~~~~~

A2 takes 7 more spare cells, 3 ``a21o_1``, 3 ``buf_2`` and one ``inv_1``, which leaves 3,413
of the 3,525. ``make spare_usage`` counts them from the four DEFs (A0 before and after its
register port ECO, A1 and A2) with the same rule as above and writes every group's centre
and free cells to ``build/a2_eco/spare_groups.csv``.
The groups that A2 draws on are listed below. Every other group is as A1 left it.

================  =================  ===========================================
group             centre x, y (um)   cells taken by A2, and left after it
================  =================  ===========================================
spare_grid_106    2,541, 1,572       ``a21o_1`` and ``inv_1`` of lane 0, 23 left
spare_grid_102    1,397, 1,571       ``buf_2`` of lane 0, 23 left
spare_grid_42     2,541, 589         ``a21o_1`` of lane 1, 24 left
spare_grid_58     1,561, 918         ``buf_2`` of lane 1, 24 left
spare_grid_4      2,542, 99          ``a21o_1`` of lane 2, 24 left
spare_grid_13     1,563, 262         ``buf_2`` of lane 2, 24 left
================  =================  ===========================================

Revision B0
-----------

B0 is a full-layer revision that replaces A2 in the chip. Its die, its signal pins (layer,
size and place of each) and their order, its supply pins and its port list are A0's, and
sign-off's frozen check holds it to A0's final layout at the pins, pin order, outline and
ports (run record r13). Its function is A2's. Only the ID register reads a new value,
0x43504D13, whose revision field (bits 7:4) is 1 where A0, A1 and A2 read 0x43504D03
(interface description, "Registers"). Each revision bit comes from a tie cell of its own
(``u_cfg.u_revision_tie_0`` to ``_3``), so a metal-only respin of B0 can change the field
by moving a bit's one load to the other tie.

Power and supply
~~~~~~~~~~~~~~~~

B0 gates the clocks of each unit that has no work, so it draws much less on the same
sustained workload (specification, "Revision B0"). The supply pins are those of "Supply".

=================================  ================  ================
figure, typical corner, workload   A2 (run r12)      B0 (run r13)
=================================  ================  ================
power                              190.1 mW          103.1 mW
energy of the workload run         56,103 nJ         30,437 nJ
current per rail at 1.2 V          158 mA            86 mA
static drop, VDD                   0.109%            0.093% (1.11 mV)
static drop, VSS                   0.160%            0.075% (0.90 mV)
=================================  ================  ================

The currents are the power over the 1.2 V supply. The drops come from sign-off's static
analysis in B0's release run, with the supplies fed over the TopMetal1 pins as for A0 to
A2. The current now follows the work. It steps when a lane starts or ends a burst and when its
passes change between the two SISOs, since their clocks start and stop with their passes.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Every gated flop in B0 sits behind one clock gate, as the lane flops of A0 do, but B0 has
21 gates instead of 3 and more flops behind them, and its tree is built through the gates.
The mean insertion delay of ``clk`` at the registers is therefore larger than A2's, and the
chip's tree must reach B0's ``clk`` pin earlier by the difference. ``reg_clk`` changes by a
few picoseconds only.

=======  ======  ===============  ===============
clock    corner  A0 to A2 (ns)    B0 (ns)
=======  ======  ===============  ===============
clk      slow    2.015 to 2.029   2.354
clk      typ     1.293 to 1.303   1.513
clk      fast    0.881 to 0.887   1.031
reg_clk  slow    0.360            0.334
reg_clk  typ     0.228            0.212
reg_clk  fast    0.152            0.143
=======  ======  ===============  ===============

B0's figures are the means that its SDC views give in their headers (``make views_b0``).
Its port registers are at most 89 ps (slow) and 31 ps (fast) from the mean of ``clk``, and
3 ps from that of ``reg_clk`` (``make b0_layout_checks``), against the limit of 300 ps. B0's
Liberty views hold the new delay in every arc: ``clk`` to ``smp_ready`` is 3.20 ns at the slow
corner with the sharpest clock edge and the smallest load, against 2.85 ns for A0.

Spare cells of B0
~~~~~~~~~~~~~~~~~

B0 has 4,257 spare cells in 129 groups, 2.38% of its cell area (``make b0_layout_checks``).
Each lane has a group at its inner recursion, one at its outer recursion and one at its
decision register, and each of these groups' two spare scan flops hangs on the clock gate of
the unit beside it. The other 120 groups form a grid over the core, as in A0, with their
flops on the lane clocks.

======================  =================  ===============================
group                   centre x, y (um)   spare flops on
======================  =================  ===============================
spare_acs_lane0         1,731, 1,719       lane 0 inner SISO gate
spare_acs_outer_lane0   2,564, 1,701       lane 0 outer SISO gate
spare_decision_lane0    2,841, 1,339       lane 0 decision register gate
spare_acs_lane1         2,286, 1,156       lane 1 inner SISO gate
spare_acs_outer_lane1   2,529, 694         lane 1 outer SISO gate
spare_decision_lane1    2,782, 963         lane 1 decision register gate
spare_acs_lane2         1,714, 401         lane 2 inner SISO gate
spare_acs_outer_lane2   2,531, 238         lane 2 outer SISO gate
spare_decision_lane2    2,833, 706         lane 2 decision register gate
======================  =================  ===============================

Each anchored group lies within 9 um of the centroid of the flops it serves. Unlike A0, B0
has no tie-low cells reserved in its recursions, since its start offsets are built in.

Revision C0
-----------

C0 is a full-layer speed grade that replaces B0 in the chip. Its die, signal pins (layer,
size and place of each) and their order, supply pins and port list are A0's, and sign-off's
frozen check holds it to A0's final layout at the pins, pin order, outline and ports (run
record r15), so nothing changes at the pins. Its function is B0's. What changes for the
chip:

- ``clk`` runs at 7.2 ns (139 MHz) instead of 8.0 ns. ``reg_clk`` stays at 20 ns, both
  clocks stay at 40 ns in shift mode, and the port budgets stay as they were in
  nanoseconds (5.2 ns on the sample interface, 3.6 ns on the decoded output, 8 ns on the
  register port), so the front end's and the deframer's buses keep their timing.
- The ID register reads 0x43504D23, whose revision field (bits 7:4) is 2. Each revision bit
  comes from a tie cell of its own (``u_cfg.u_revision_tie_0`` to ``_3``), so a metal-only
  respin of C0 can change the field by moving a bit's one load to the other tie.
- The clock insertion delay and the power, below.

Power and supply of C0
~~~~~~~~~~~~~~~~~~~~~~

The workload draws more power at 7.2 ns because it runs in less time. Its energy is about
B0's, since the dynamic energy of a burst does not depend on the period.

=================================  ================  ================
figure, typical corner, workload   B0 (run r13)      C0 (run r15)
=================================  ================  ================
``clk`` period                     8.0 ns            7.2 ns
power                              103.1 mW          110.9 mW
energy of the workload run         30,437 nJ         29,451 nJ
current per rail at 1.2 V          86 mA             92 mA
static drop, VDD                   0.093% (1.11 mV)  0.148% (1.78 mV)
static drop, VSS                   0.075% (0.90 mV)  0.080% (0.96 mV)
=================================  ================  ================

The currents are the power over the 1.2 V supply, and the drops come from sign-off's static
analysis in C0's release run, with the supplies fed over the TopMetal1 pins as before.

Clock insertion delay of C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0's tree reaches its registers later than B0's at every corner, so the chip's tree must
reach C0's ``clk`` pin earlier by the difference. The nine 512-word SRAMs are clocked about
0.4 to 0.6 ns before their capture flops on purpose (specification, "Clock schedule of the
512-word SRAMs"), which a chip that times the block by its Liberty models needs no action for.

=======  ======  ===============  ===============
clock    corner  B0 (ns)          C0 (ns)
=======  ======  ===============  ===============
clk      slow    2.354            2.414
clk      typ     1.513            1.568
clk      fast    1.031            1.089
reg_clk  slow    0.334            0.336
reg_clk  typ     0.212            0.216
reg_clk  fast    0.143            0.149
=======  ======  ===============  ===============

The figures are the means that C0's SDC views give in their headers (``make views_c0``). Its
port registers are at most 65 ps (slow) and 64 ps (fast) from the mean of ``clk`` and 4 ps
from that of ``reg_clk`` (``make c0_layout_checks``), against the limit of 300 ps. C0's
Liberty views hold the new delays in every arc: ``clk`` to ``smp_ready`` is 3.13 ns at the
slow corner with the sharpest clock edge and the smallest load, against 3.20 ns for B0.

Spare cells of C0
~~~~~~~~~~~~~~~~~

C0 has 4,257 spare cells in 129 groups, 2.36% of its cell area (``make c0_layout_checks``).
As in B0, each lane has a group at its inner recursion, one at its outer recursion and one at
its decision register, each with its two spare scan flops on the clock gate of the unit
beside it. The 120 groups of the grid now put their flops on the gate of the lane whose flops
are nearest (lane, filter, record, inner, outer or decision gate), so a spare flop of the grid
runs only while its unit does.

======================  =================  ===============================  ==========
group                   centre x, y (um)   spare flops on                   reach (um)
======================  =================  ===============================  ==========
spare_acs_lane0         1,757, 1,706       lane 0 inner SISO gate           5.9
spare_acs_outer_lane0   2,497, 1,671       lane 0 outer SISO gate           5.0
spare_decision_lane0    2,830, 728         lane 0 decision register gate    6.3
spare_acs_lane1         2,561, 1,235       lane 1 inner SISO gate           36.2
spare_acs_outer_lane1   2,034, 1,076       lane 1 outer SISO gate           8.3
spare_decision_lane1    2,828, 1,055       lane 1 decision register gate    6.3
spare_acs_lane2         2,026, 430         lane 2 inner SISO gate           4.3
spare_acs_outer_lane2   2,557, 228         lane 2 outer SISO gate           10.6
spare_decision_lane2    2,593, 771         lane 2 decision register gate    5.1
======================  =================  ===============================  ==========

The reach is the distance from the group to the centroid of the flops it serves, within the
specification's 60 um. Lane 1's inner group stands 36 um off, where the rows by its
recursion were full.

Revision D0
-----------

D0 is a two-lane derivative of C0 for a payload with fewer return-link carriers. Its
function in each lane, its decode schedule, its ``clk`` at 7.2 ns, its port list and its
port budgets are C0's, and it has ten macros, five a lane. It decodes two bursts at a time,
about 16,650 bursts of 512 symbols a second at eight iterations, against C0's 24,980. Its
die is its own and about two thirds of C0's. Every signal pin is on A0's edge and in A0's
order along that edge, so the chip's buses to the block keep their pattern, but the places
change with the die. Sign-off's frozen check holds D0 to A0's final layout at the pin order
and the ports (run record r17). What changes for the chip:

- The die, the pin places and the supply pins, below.
- Two lanes. The descriptor's lane field (``dec_desc[15:14]``) reads only 0 or 1, so
  ``dec_desc[15]`` is always 0. STATUS has two lane-busy bits (1:0), and bit 2 reads 0.
  The ID register reads 0x43504D32 (revision field 3, lane field 2). At most six bursts
  hold a buffer or a decision register, the output order queue never fills, and up to
  eight bursts of one word are in the block while the output is stalled (interface
  description, "Lane choice").
- The clock insertion delay, the power and the spare groups, below (release 5.1).

Outline and pins of D0
~~~~~~~~~~~~~~~~~~~~~~

The die is 2,444.64 by 1,640.52 um (4.01 mm2), with its origin at the lower left corner and
the core inset by A0's margins, 11.52 um on the west and east and 11.34 um on the south and
north. The layers are A0's: signals on Metal1 to Metal5, the power grid on Metal5 and
TopMetal1, nothing on TopMetal2. Each pin is a shape 0.2 um wide that reaches 0.72 um into
the die, on Metal3 on the west and east edges and on Metal2 on the south and north edges,
as in A0. The steps between neighbouring pins are A0's. The sample and decoded-output pins
are centred on the die's middle height, where the dispatcher and the output unit sit
between the two lanes. The register pins keep A0's distance from the south-west corner. On
the north edge the two wide gaps between the test pin groups are narrowed to 0.48 of A0's,
so that the pins fit east of the observation buffers, with the last pin at A0's distance
from the north-east corner.

Pins of D0
~~~~~~~~~~

The tables were written by ``scripts/pin_table.py`` from D0's DEF, and give each pin's
centre along its edge from the die's lower left corner.

Samples, west edge (26 pins):

==========  ======  ======  ================
port        dir     layer   y (um)
==========  ======  ======  ================
rst_n       input   Metal3  507.78
clk         input   Metal3  508.62
smp_sob     input   Metal3  743.82
smp_valid   input   Metal3  747.18
smp_eob     input   Metal3  748.02
smp_ready   output  Metal3  756.42
smp_i[9:0]  input   Metal3  766.50 to 900.90
smp_q[9:0]  input   Metal3  779.10 to 908.46
==========  ======  ======  ================

Decoded output, east edge (59 pins):

==============  ======  ======  ================
port            dir     layer   y (um)
==============  ======  ======  ================
dec_desc[23:0]  output  Metal3  780.78 to 832.86
dec_data[31:0]  output  Metal3  793.38 to 864.78
dec_valid       output  Metal3  799.26
dec_ready       input   Metal3  801.78
dec_last        output  Metal3  802.62
==============  ======  ======  ================

Register port, south edge (77 pins):

===============  ======  ======  ================
port             dir     layer   x (um)
===============  ======  ======  ================
reg_wdata[31:0]  input   Metal2  54.24 to 190.56
reg_rdata[31:0]  output  Metal2  99.36 to 195.36
reg_clk          input   Metal2  137.76
reg_addr[7:0]    input   Metal2  142.56 to 156.00
reg_we           input   Metal2  146.40
reg_req          input   Metal2  167.52
reg_rst_n        input   Metal2  170.40
reg_ack          output  Metal2  173.28
===============  ======  ======  ================

Test, north edge (34 pins):

================  ======  ======  ====================
port              dir     layer   x (um)
================  ======  ======  ====================
scan_en           input   Metal2  1,920.96
test_mode         input   Metal2  1,921.92
scan_in[15,9:1]   input   Metal2  1,922.88 to 1,931.52
scan_out[15:0]    output  Metal2  2,164.80 to 2,184.00
scan_in[14:10,0]  input   Metal2  2,427.84 to 2,432.64
================  ======  ======  ====================

Supply of D0
~~~~~~~~~~~~

``VDD`` and ``VSS`` each have one pin of 38 TopMetal1 shapes, 2.2 um wide and running north
to south, at C0's pitch of 75.6 um. Of these, 32 are straps over the full core height, the
``VDD`` straps from x = 62.92 to 2,406.52 um and each ``VSS`` strap 37.8 um west of a
``VDD`` strap. The other six of each net are shorter pieces at x = 881.54, 1,109.54,
1,114.10 and 1,697.78 um (``VDD``) and 876.98, 1,109.54, 1,114.10 and 1,693.22 um (``VSS``).
The chip's TopMetal2 straps should drop vias onto every full strap of both nets, as for
A0.

Power and supply of D0
~~~~~~~~~~~~~~~~~~~~~~

The workload is the same six bursts, which two lanes take three at a time, so it runs 45%
longer than C0's and draws less power.

=================================  ================  ================
figure, typical corner, workload   C0 (run r15)      D0 (run r17)
=================================  ================  ================
``clk`` period                     7.2 ns            7.2 ns
workload run                       36,889 cycles     52,552 cycles
power                              110.9 mW          78.9 mW
energy of the workload run         29,451 nJ         29,868 nJ
current per rail at 1.2 V          92 mA             66 mA
static drop, VDD                   0.148% (1.78 mV)  0.082% (0.98 mV)
static drop, VSS                   0.080% (0.96 mV)  0.089% (1.07 mV)
=================================  ================  ================

The currents are the power over the 1.2 V supply, and the drops come from sign-off's static
analysis in D0's release run, with the supplies fed over the TopMetal1 pins. The block's
share of the 3% a rail is 1% (see "Supply"), so D0 keeps a wide margin.

Clock insertion delay of D0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0's tree is shorter than C0's, so the chip's tree must reach D0's ``clk`` pin later than
C0's by the difference. The six 512-word SRAMs are clocked about 0.5 ns before their capture
flops on purpose, as in C0.

=======  ======  ===============  ===============
clock    corner  C0 (ns)          D0 (ns)
=======  ======  ===============  ===============
clk      slow    2.414            1.945
clk      typ     1.568            1.285
clk      fast    1.089            0.909
reg_clk  slow    0.336            0.358
reg_clk  typ     0.216            0.229
reg_clk  fast    0.149            0.156
=======  ======  ===============  ===============

The figures are the means that D0's SDC views give in their headers (``make views_d0``). Its
port registers are at most 51 ps (slow) and 33 ps (fast) from the mean of ``clk`` and 7 ps
from that of ``reg_clk`` (``make d0_layout_checks``), against the limit of 300 ps. In D0's
Liberty views ``clk`` to ``smp_ready`` is 2.61 ns at the slow corner with the sharpest
clock edge and the smallest load, against 3.13 ns for C0, because the ``smp_ready``
register now stands 174 um from its pin instead of 654 um.

Spare cells of D0
~~~~~~~~~~~~~~~~~

D0 has 3,069 spare cells in 93 groups, 2.46% of its cell area (``make d0_layout_checks``),
with C0's groups: one at each lane's inner recursion, one at its outer recursion and one at
its decision register, each with its two spare scan flops on the clock gate of the unit
beside it, and a grid whose flops hang on the gate of the nearest lane unit.

======================  =================  ===============================  ==========
group                   centre x, y (um)   spare flops on                   reach (um)
======================  =================  ===============================  ==========
spare_acs_lane0         1,817, 1,268       lane 0 inner SISO gate           36.4
spare_acs_outer_lane0   1,234, 1,198       lane 0 outer SISO gate           7.0
spare_decision_lane0    2,318, 1,146       lane 0 decision register gate    7.0
spare_acs_lane1         2,085, 501         lane 1 inner SISO gate           37.6
spare_acs_outer_lane1   1,403, 398         lane 1 outer SISO gate           5.2
spare_decision_lane1    2,282, 813         lane 1 decision register gate    4.4
======================  =================  ===============================  ==========

The reach is the distance from the group to the centroid of the flops it serves, within the
specification's 60 um. Both inner groups stand 36 to 38 um off, where the rows by their
recursions were full.

Revision E0
-----------

E0 is C0 in a smaller die, for a chip floorplan whose slot for the three-lane receiver is at
most 5.23 mm2. Its function, its three lanes, its decode schedule, its ``clk`` at 7.2 ns,
its port list and its port budgets are C0's, and it has fifteen macros, five a lane. Its die
is its own. Every signal pin is on A0's edge and in A0's order along that edge, so the chip's
buses to the block keep their pattern, but the places change with the die. Sign-off's frozen
check holds E0 to A0's final layout at the pin order and the ports (run record r19). What
changes for the chip:

- The die, the pin places and the supply pins, below.
- The ID register reads 0x43504D43 (revision field 4, lane field 3). Nothing else visible at
  the ports changes.
- The clock insertion delay, the power and the spare groups, below (release 5.1).

Outline and pins of E0
~~~~~~~~~~~~~~~~~~~~~~

The die is 2,794.56 by 1,871.10 um (5.23 mm2), with its origin at the lower left corner and
the core inset by A0's margins, 11.52 um on the west and east and 11.34 um on the south and
north. The layers are A0's: signals on Metal1 to Metal5, the power grid on Metal5 and
TopMetal1, nothing on TopMetal2. Each pin is a shape 0.2 um wide that reaches 0.72 um into
the die, on Metal3 on the west and east edges and on Metal2 on the south and north edges,
as in A0. The steps between neighbouring pins are A0's. The sample and decoded-output pins
are centred on the die's middle height, in lane 1's band. The register pins keep A0's
distance from the south-west corner. On the north edge the test pins keep A0's distance from
the north-east corner, with the two wide gaps between their groups narrowed so that they fit
east of the observation buffers.

Pins of E0
~~~~~~~~~~

The tables were written by ``scripts/pin_table.py`` from E0's DEF, and give each pin's
centre along its edge from the die's lower left corner.

Samples, west edge (26 pins):

==========  ======  ======  =================
port        dir     layer   y (um)
==========  ======  ======  =================
rst_n       input   Metal3  622.86
clk         input   Metal3  623.70
smp_sob     input   Metal3  858.90
smp_valid   input   Metal3  862.26
smp_eob     input   Metal3  863.10
smp_ready   output  Metal3  871.50
smp_i[9:0]  input   Metal3  881.58 to 1015.98
smp_q[9:0]  input   Metal3  894.18 to 1023.54
==========  ======  ======  =================

Decoded output, east edge (59 pins):

==============  ======  ======  ================
port            dir     layer   y (um)
==============  ======  ======  ================
dec_desc[23:0]  output  Metal3  896.28 to 948.36
dec_data[31:0]  output  Metal3  908.88 to 980.28
dec_valid       output  Metal3  914.76
dec_ready       input   Metal3  917.28
dec_last        output  Metal3  918.12
==============  ======  ======  ================

Register port, south edge (77 pins):

===============  ======  ======  ================
port             dir     layer   x (um)
===============  ======  ======  ================
reg_wdata[31:0]  input   Metal2  54.24 to 190.56
reg_rdata[31:0]  output  Metal2  99.36 to 195.36
reg_clk          input   Metal2  137.76
reg_addr[7:0]    input   Metal2  142.56 to 156.00
reg_we           input   Metal2  146.40
reg_req          input   Metal2  167.52
reg_rst_n        input   Metal2  170.40
reg_ack          output  Metal2  173.28
===============  ======  ======  ================

Test, north edge (34 pins):

================  ======  ======  ====================
port              dir     layer   x (um)
================  ======  ======  ====================
scan_en           input   Metal2  1,920.96
test_mode         input   Metal2  1,921.92
scan_in[15,9:1]   input   Metal2  1,922.88 to 1,931.52
scan_out[15:0]    output  Metal2  2,335.68 to 2,354.88
scan_in[14:10,0]  input   Metal2  2,777.76 to 2,782.56
================  ======  ======  ====================

Supply of E0
~~~~~~~~~~~~

``VDD`` has one pin of 42 TopMetal1 shapes and ``VSS`` one of 46, 2.2 um wide (one ``VSS``
edge piece 1.64 um) and running north to south, at C0's pitch of 75.6 um. Of these, 36
``VDD`` straps run over the full core height from x = 62.92 to 2,708.92 um, and 37 ``VSS``
straps from x = 25.12 to 2,746.72 um; the others are shorter pieces between the macros'
grids (``VDD`` at x = 1,057.10 and 1,109.54 um, ``VSS`` at 1,061.66, 1,114.10 and
1,871.06 um). The chip's TopMetal2 straps should drop vias onto every full strap of both
nets, as for A0.

Power and supply of E0
~~~~~~~~~~~~~~~~~~~~~~

The workload is C0's six bursts, two a lane, at 7.2 ns. Release 5.1's layout of E0 (run
r20) replaces release 5.0's (run r18).

=================================  ================  ================  ================
figure, typical corner, workload   C0 (run r15)      E0, 5.0 (r18)     E0, 5.1 (r20)
=================================  ================  ================  ================
``clk`` period                     7.2 ns            7.2 ns            7.2 ns
power                              110.9 mW          115.0 mW          112.3 mW
energy of the workload run         29,451 nJ         30,546 nJ         29,839 nJ
current per rail at 1.2 V          92 mA             96 mA             94 mA
static drop, VDD                   0.148% (1.78 mV)  0.098% (1.18 mV)  0.125% (1.50 mV)
static drop, VSS                   0.080% (0.96 mV)  0.099% (1.18 mV)  0.095% (1.14 mV)
=================================  ================  ================  ================

The currents are the power over the 1.2 V supply, and the drops come from sign-off's static
analysis of the recording runs, with the supplies fed over the TopMetal1 pins. The block's
share of the 3% a rail is 1% (see "Supply"). E0's power is as routed, with no power
recovery, and its energy is within the specification's 30,500 nJ.

Clock insertion delay of E0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

E0's registers keep the tree's own latency, which is shorter than C0's, so the chip's tree
must reach E0's ``clk`` pin later than C0's by the difference, or balance it against the
figures below. The nine 512-word SRAMs are clocked ahead of their capture flops on purpose, by
gate copies of their own fed from the root (0.53 to 0.70 ns at the slow corner, 0.21 to 0.33 ns at the fast one); the chip sees
none of this at the pin.

=======  ======  ===============  ===============
clock    corner  C0 (ns)          E0 (ns)
=======  ======  ===============  ===============
clk      slow    2.414            2.122
clk      typ     1.568            1.404
clk      fast    1.089            0.991
reg_clk  slow    0.336            0.330
reg_clk  typ     0.216            0.216
reg_clk  fast    0.149            0.155
=======  ======  ===============  ===============

The figures are the means that E0's SDC views give in their headers (``make views_e0``); the
Liberty models' clock latency is the same figure at each corner. Its port registers are at
most 46 ps (slow) and 24 ps (fast) from the mean of ``clk`` (``make e0_layout_checks``),
against the limit of 300 ps. The sample and decoded-output registers stand within 76 um of
their pins.

Spare cells of E0
~~~~~~~~~~~~~~~~~

E0 has 4,323 spare cells in 131 groups, 2.39% of its cell area (``make e0_spare_check``),
with C0's groups: one at each lane's inner recursion, one at its outer recursion and one at
its decision register, each with its two spare scan flops on the clock gate of the unit
beside it, and a grid whose flops hang on the gate of the nearest lane unit. Each anchored
group stands in a hole that the placement keeps for it in the region of its flops, and is
fixed there (specification, "Closure of E0").

======================  =================  ===============================  ==========
group                   place x, y (um)    spare flops on                   reach (um)
======================  =================  ===============================  ==========
spare_acs_lane0         1,814, 1,617       lane 0 inner SISO gate           8.0
spare_acs_outer_lane0   2,484, 1,575       lane 0 outer SISO gate           6.4
spare_decision_lane0    2,636, 1,367       lane 0 decision register gate    9.6
spare_acs_lane1         2,495, 1,110       lane 1 inner SISO gate           4.4
spare_acs_outer_lane1   2,099, 1,050       lane 1 outer SISO gate           2.2
spare_decision_lane1    2,641, 736         lane 1 decision register gate    9.1
spare_acs_lane2         1,919, 381         lane 2 inner SISO gate           2.8
spare_acs_outer_lane2   2,496, 211         lane 2 outer SISO gate           12.3
spare_decision_lane2    2,426, 502         lane 2 decision register gate    8.8
======================  =================  ===============================  ==========

The place is the mean of the group's cells' origins, and the reach the distance from the
group to the centroid of the flops it serves (run r20).

Hand-off views
--------------

``make views`` writes A0's views to ``build/views`` from the layout in ``build/flow``,
``make views_a1`` writes A1's to ``build/views_a1``, ``make views_a2`` A2's to
``build/views_a2``, ``make views_b0`` B0's to ``build/views_b0``, ``make views_c0`` C0's to
``build/views_c0``, ``make views_d0`` D0's to ``build/views_d0`` and ``make views_e0``
E0's to ``build/views_e0``. The views are written from a layout as it stands, so the layout
must be built first (``make gds``, ``make a1 a1_gds``, ``make a2 a2_gds``, ``make b0_gds``,
``make c0_gds``, ``make d0_gds``, ``make e0_gds``).
Each folder has the same files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``cpm_rx.gds``
     - layout with the cells and SRAMs merged in
   * - ``cpm_rx.lef``
     - abstract with the pins, the supply pins and the obstructions
   * - ``cpm_rx_slow.lib``, ``cpm_rx_typ.lib``, ``cpm_rx_fast.lib``
     - timing models, each written in a session of its own corner from that corner's SPEF
   * - ``cpm_rx.v``
     - routed netlist
   * - ``cpm_rx_slow.spef``, ``cpm_rx_typ.spef``, ``cpm_rx_fast.spef``
     - parasitics of the routed layout
   * - ``cpm_rx_func_slow.sdc``, ``cpm_rx_func_typ.sdc``, ``cpm_rx_func_fast.sdc``
     - constraints of mode ``func`` at each corner
   * - ``cpm_rx_shift_slow.sdc`` (and ``typ``, ``fast``)
     - constraints of mode ``shift`` at each corner
   * - ``cpm_rx_model_slow.sdc`` (and ``typ``, ``fast``)
     - the functional constraints of the corner that its model was written with, without
       the driving cell
   * - ``layout.sha256``
     - hashes of the layout files that the views were written from

The port delays of the constraints count from the mean clock arrival at the block's
registers. The project's own constraints find that reference with a helper of the sign-off
installation, which a chip team will not have, so the SDC views are written with the
reference already resolved. Each view names the register whose clock pin arrives nearest
the mean at its corner (``-reference_pin``), picked in a session of that corner alone, as
sign-off times each corner. Its header names ``flow/views_sdc.tcl``, the DEF and its
sha256, and gives the corner's mean insertion delay of each clock, for a chip that times the
block by its Liberty models. The reference registers of A0 are:

======  ===========================================================  ============================
corner  ``clk``                                                      ``reg_clk``
======  ===========================================================  ============================
slow    ``gen_lane[1].u_lane.u_inner.metric_branch[2][1][1][0][2]``  ``u_reg_port.request_level``
typ     ``gen_lane[1].u_lane.u_inner.tree_maximum[0][8]``            ``u_reg_port.reg_rdata[24]``
fast    ``gen_lane[1].u_lane.u_lane_ctrl.buffer_cfg[1][136]``        ``u_reg_port.held_addr[5]``
======  ===========================================================  ============================

A1 and A2 have other ``clk`` registers, since their new wires move the arrivals by a few
picoseconds. Each revision's views must therefore be used with its own netlist and SPEF.

``make check_views`` (and ``check_views_a1``, ``check_views_a2``, ``check_views_b0``,
``check_views_c0``, ``check_views_d0``) checks a revision's views against its layout:

- Every SDC view is read without the helper on the routed netlist and its corner's SPEF,
  and every port's setup and hold slack is compared with that of the project's constraints
  read with the helper, in both modes at all three corners. They must agree within 1 ps.
  A view that mentions the helper, or whose header names another layout, fails.
- Every Liberty model is compared with flat timing of the routed layout at its corner,
  with 0.1 ns input slew and 20 fF output load. Every setup and hold arc of an input and
  every clock-to-output arc must be present and agree within 10 ps. The 18 inputs that the
  constraints bound with ``set_max_delay -ignore_clock_latency`` (``rst_n``, ``reg_rst_n``
  and ``scan_in``) are only checked for the presence of their arcs, since a model cannot
  hold such a bound.
- The LEF and GDS must have every pin on the layer and edge that "Pins" gives (for D0,
  "Pins of D0"), the supply pins of "Supply" (for D0, "Supply of D0"), obstructions on
  Metal1 to Metal5 and TopMetal1, and no shape on TopMetal2.

On the release layouts the SDC views agree with the constraints to 0.000 ps, and the
models agree with flat timing within 3.8 ps (typical), 3.0 ps (slow) and 1.4 ps (fast), in
all three revisions (run record r12). B0's SDC views agree to 0.000 ps as well, and its
models agree with flat timing within 2.7 ps (slow), 1.9 ps (typical) and 1.3 ps (fast), run
record r13. C0's SDC views, written from ``constraints/c0/func.sdc`` and
``constraints/shift.sdc``, agree to 0.000 ps, and its models within 7.1 ps (slow), 2.1 ps
(typical) and 1.3 ps (fast), run record r15. ``make test_check_views`` shows that the check fails
on A0's SDC views read on A1's layout, on views that still source the helper, on a fast
model written with the slow corner loaded as well (up to 2.6 ns off), on a LEF and GDS
with one pin moved to Metal4 and a TopMetal2 shape, and on a missing views folder.
