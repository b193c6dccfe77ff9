r20: closure of E0, reading and layouts
=======================================

Release 5.0 left E0 routed but not signed off (runs r18 and r19): 30,546 nJ of workload
energy against 30,500 nJ (114.82 mW over the workload's 265,633 ns), 115.13 mW as routed,
spare groups 78 to 145 um from their flops and a clock tree of 17.04 mW at a mean insertion
of 2.651 ns. This record reads 5.0's layout beside C0's and D0's at the causes (specification,
"Closure of E0"), then gives each layout that decided something. The layouts ran from the
working tree at four threads between the commits named; each took about six minutes from
the floorplan to the ECO stage, since the stages run at four threads and detailed routing
is short at this size.

Reading 5.0 beside C0 and D0
----------------------------

C0's and D0's databases were rebuilt in the working build from the flow files of this
release (their DEF byte for byte: C0 ``f1498f25...``, D0 ``1371a741...``), and sign-off's
power run (``signoff run ... --only power``) was made on each, as on 5.0's layout (its
recording run of r18). ``make c0_clock_tree_levels``, ``d0_clock_tree_levels`` and
``e0_clock_tree_levels`` write each routed tree cell by cell with its arrival at both corners
(``scripts/clock_tree_levels.tcl``), and ``scripts/clock_tree_levels.py`` gives it by level
with the power of the same sign-off run; ``scripts/power_table.py`` gives the power by class
and by lane, each split into internal and switching power (leakage, 0.03 mW in all, goes
with the internal).

Power by class, mW (internal + switching = total):

=================  ========================  ========================  ========================
class              C0                        D0                        E0, 5.0
=================  ========================  ========================  ========================
flop clock pins    32.37 + 0.02 = 32.39      23.33 + 0.02 = 23.35      32.34 + 0.02 = 32.36
flop data          11.83 + 6.51 = 18.34      8.12 + 4.04 = 12.16       11.83 + 7.02 = 18.85
clock root         1.37 + 0.98 = 2.35        0.97 + 0.74 = 1.71        1.34 + 0.97 = 2.32
clock branches     1.25 + 3.98 = 5.23        0.79 + 2.81 = 3.60        3.07 + 4.11 = 7.18
leaf buffers       2.14 + 4.94 = 7.08        1.67 + 3.52 = 5.19        2.51 + 4.95 = 7.46
clock gates        0.06 + 0.02 = 0.07        0.04 + 0.01 = 0.05        0.06 + 0.02 = 0.08
SRAM macros        26.19 + 0.06 = 26.26      20.07 + 0.04 = 20.11      26.19 + 0.07 = 26.26
logic              5.12 + 11.32 = 16.45      3.55 + 7.60 = 11.16       5.11 + 12.57 = 17.68
other buffers      0.58 + 2.13 = 2.71        0.39 + 1.21 = 1.60        0.53 + 2.28 = 2.81
total              80.90 + 29.97 = 110.87    58.93 + 20.01 = 78.94     82.98 + 32.01 = 114.99
=================  ========================  ========================  ========================

By lane (internal + switching): C0 35.69, 35.39, 35.58 and 4.20 mW at the top; 5.0 37.03,
36.69, 36.73 and 4.55 mW. Each lane drew 1.1 to 1.3 mW more in 5.0, the top 0.35 mW.

The classes do not overlap, unlike the per-unit table, which charges each tree cell to the
units below it (design review E7). E0 drew 4.12 mW over C0: +1.95 mW in the clock branches
(+1.82 of it internal power), +0.38 mW in the leaf buffers (+0.37 internal), -0.03 mW in the
root, +0.51 mW of flop data switching, +1.23 mW in the logic (+1.25 switching) and +0.10 mW
in other buffers. So 2.30 mW (56%) was the tree's cells, almost all internal power, and
1.84 mW (45%) the data nets' switching, the wires of a denser outline.

The tree by level, from the port to the gates (root), the gates, the gates to the leaf
buffers (branches) and the leaf buffers; load is the total capacitance that a level drives,
"out" the mean arrival at its cells' outputs at the slow corner:

=============================  ================  ================  ================
level                          C0                D0                E0, 5.0
=============================  ================  ================  ================
root: cells, load, out, mW     118, 4.97 pF,     71, 3.64 pF,      104, 4.89 pF,
                               1.567 ns, 2.27    1.194 ns, 1.63    1.745 ns, 2.26
gates                          21, 1.772 ns      15, 1.353 ns      21, 1.894 ns
branches: cells, load, out,    634, 62.74 pF,    431, 42.77 pF,    680, 61.65 pF,
mW                             2.256 ns, 5.23    1.783 ns, 3.60    2.462 ns, 7.18
leaf buffers: cells, load,     2,387, 76.04 pF,  1,706, 52.59 pF,  2,345, 75.83 pF,
out, mW                        2.411 ns, 7.03    1.943 ns, 5.15    2.646 ns, 7.41
tree in all                    3,160, 144.0 pF,  2,223, 99.2 pF,   3,150, 142.7 pF,
                               14.61 mW          10.43 mW          16.93 mW
registers' mean insertion      2.414 / 1.089 ns  1.946 / 0.909 ns  2.652 / 1.155 ns
(slow / fast)
=============================  ================  ================  ================

The trees' loads are equal within 1%; the masters are not. C0's branches are inverters
(inv_16 254, inv_8 254, buf_16 46, buf_8 29), 5.0's mostly buffers (buf_16 263, inv_16 194,
buf_8 128, inv_8 60), and its leaves hold 280 buf_8 and 255 inv_8 where C0's hold 93 and 69
(inv_4 1,776 against 2,163). A buffer is two stages and draws about twice an inverter's
internal power; the branches' internal power is 3.07 mW against 1.25. (The figures of 14.61
and 16.93 mW count the tree's cells of ``clk``; sign-off's count of the clock network, 14.73
and 17.04 mW, includes ``reg_clk`` and the gates' share as it counts them.)

How the tree reaches the 512-word SRAMs: each hangs on its lane's gate ``u_clock_gate``. In
C0 the lane gates stand at depths 8 to 10 from the port (out at 1.43 to 1.55 ns) and the
macros at depths 11 to 14 (1.88 to 1.96 ns); in 5.0 the gates at depths 10 to 11 (1.39 to
1.57 ns) and every macro at depth 15 (2.04 to 2.11 ns). Leads over the capture flops (clock
check, slow / fast): C0 0.41 to 0.61 / 0.21 to 0.27 ns; 5.0 0.55 to 0.66 / 0.26 to 0.30 ns.
The tree builds the lead asked of the macros' pins (0.55 ns) as skew, and it got it by
delaying every register behind the gates, not by bringing the macros earlier: with C0's
plan placed as 5.0 placed it, the tree step alone gives the registers a mean of 2.606 ns
with the lead asked and 2.086 ns without it (the macros then at 1.93 to 1.99 ns), at the
same placement parasitics. The deeper registers needed the delay that the buffers in the
branches give.

The add-compare-select loops (``scripts/loop_nets.tcl``: the metric registers, the logic in
front of their D pins back to the registers that feed it, and the routed length of the nets
that these drive):

==========  ===========================  ===========================
SISO        C0: cells, wire, spread      5.0: cells, wire, spread
==========  ===========================  ===========================
lane 0 in   3,294, 142.7 mm, 681x314 um  3,279, 156.5 mm, 884x261 um
lane 1 in   3,234, 131.6 mm, 310x563 um  3,206, 146.1 mm, 641x782 um
lane 2 in   3,232, 135.8 mm, 594x374 um  3,249, 148.4 mm, 949x234 um
lane 0 out  931, 63.3 mm, 301x246 um     925, 63.8 mm, 344x268 um
lane 1 out  963, 35.6 mm, 260x340 um     918, 26.6 mm, 301x204 um
lane 2 out  937, 62.7 mm, 172x340 um     938, 66.3 mm, 179x416 um
==========  ===========================  ===========================

The inner loops' wire grew by 10%, and their cells spread up to 949 um along the band, where
the SISO control box and the metrics' slice pulled them apart. The lane band script put one
recursion in a slice: lane 1's inner metrics (24 registers outside band 1). The SISO control
boxes held the token pipelines of all six SISOs.

Tree at 5.0's placement
-----------------------

With 5.0's placement held (``3_place.odb`` of r18), the tree stage alone, at placement
parasitics:

==========================================  =============  ==========================
tree                                        registers'     result
                                            mean, slow
==========================================  =============  ==========================
5.0's, 0.55 ns asked of the macros' pins    2.606 ns       5.0's tree, 145.7 pF, the
                                                           branches mostly buffers
no lead asked                               2.086 ns       macros at 1.93 to 1.99 ns,
                                                           setup -0.318 ns (the reads)
0.40 ns asked                               max 2.30 ns    setup -0.109 ns
macros hung on their gate's branch by a     2.0 ns         the gate stands 400 to 930
buffer each                                                um from its macros: leads
                                                           of 0.01 to 0.12 ns at best
a gate copy for the macros, 0.55 ns asked   2.440 ns       the tree padded the root to
                                                           the copies (buf_1, buf_2,
                                                           buf_4 on the way); macros
                                                           at 1.86 to 1.99 ns
a gate copy fed from the root by its own    1.937 ns       leads 0.48 to 0.56 ns at the
line of repeaters, nothing asked                           tree; 139.8 pF; branches
                                                           inv_8 362, inv_16 80
==========================================  =============  ==========================

The last is ``flow/macro_gates.tcl``: the tree builder delays the registers to give a lead
and does not bring the macros earlier, so the macros leave the gate they share with the
registers and get an early clock of their own.

Layouts of the closure
----------------------

Each row is a layout from synthesis at four threads, with what it changed over the row it
names, its gcells over the adjusted capacity at global route after the tree, its setup slack
(at the tree, and on the routed database after the ECO stage, the flow's own extraction) and,
where a power run was made, the workload's power as routed with no power recovery. The
settings of each stood in the working tree; the kept one is E0's settings of the release
commit.

==  ==============================================  ========  ===============  ============
#   change                                          gcells    setup: tree,     power as
                                                    over      routed           routed
==  ==============================================  ========  ===============  ============
1   gate copies fed from the root; one region a     213       +0.069           -
    recursion with its whole add-compare-select
    cone (3,200 cells of an inner SISO) at 0.6;
    spare holes; boxes' leaf buffers in the boxes
2   as 1, a site kept free beside each cone cell    2,653     -0.102           -
3   as 1, cone six cells deep (1,550 cells)         0         +0.059, -0.127   111.65 mW
    (the first layout that routed; leads 0.49 to
    0.61 ns; a lane control register 291 um out
    of its band; lane 1's inner sums -0.13 ns)
4   as 3, repair margins 0.10 ns at the tree and    0         +0.059, -0.060   111.79 mW
    0.15 ns on global routes, boxes' leaf
    buffers left to the tree (one read -0.06 ns)
5   as 4 with the leaf buffers in the boxes         10        +0.104           -
6   as 4, lead 0.60 ns, a third round of boxes,     2 to 17   -0.20 to +0.21   -
    boxes at 0.55, boxes 20 um off the band
    edges, boxes and regions twice as wide as
    high, the recursion regions at 0.55 or 0.45,
    a third of the cone deep, placement for
    routability, LLR row ends kept at 60%, the
    placer's density at 0.66 and 0.63 (fifteen
    layouts, one change or two each)
7   5.0's own plan with only the gate copies        3, and 1  +0.176, +0.185   -
    (and with 4's margins)                          with 4's
8   as 4, read registers fixed beside their pins    8 to 124  -0.26 to +0.21   -
    and their nets kept whole (three layouts; two
    left decision registers out of their bands)
9   as 4, placement for routability against the     4         -0.221, +0.008   112.28 mW
    router's adjusted capacity at 90% of it,
    overflow up to 40 gcells accepted (sign-off
    setup +0.0085 ns; lane 2's metric lead
    0.788 ns, over the window)
10  as 9, leads aimed midway per copy; ECO stage:   5         see below        see below
    read chains out, lines trimmed, 20% of each
    load limit in hand (kept)
11  as 10 with placement for timing instead         1         -0.089, -        -
    of routability, no gcell over accepted (run
    after the release commit; stopped at global
    route)
==  ==============================================  ========  ===============  ============

Rows 1 to 8 stopped, or would have stopped, before detailed routing under the rule of no
gcell over the adjusted capacity. In every one the gcells over were one to three tracks over
with free tracks behind C0's layer adjustments and none short of tracks, at macro row ends
(the west ends of the observation rows, the east ends of the LLR rows), region edges, the
channel between lane 1's observation row and its ``llr_io`` store, and the edge between bands
1 and 2 in the east strip, a different few in each layout. 5.0's own plan with only the new
tree (row 7) did the same, so E0 accepts up to 40 such gcells at global route (``e0/settings.tcl``),
with C0's layer adjustments unchanged, and the detailed router and sign-off's DRC judge the
routes; this departs from the project's rule and is listed open in the README.

Row 11 took the kept settings back to placement for timing, to see whether the kept layout's
other fixes (leads midway, 20% of each load limit in hand) alone leave no gcell over. One
gcell stayed one track over after 19 extra iterations of the global router, vertical, at the
south-west corner of lane 2's first observation macro (x 288 to 295 um, y 490 to 497 um),
where the configuration nets to lane 2 pass the macro in the west strip; setup at the tree
was -0.089 ns against row 9's -0.221 ns. The route stage stopped there, and the kept layout stays
row 10.

Kept layout
-----------

Row 10 is E0's settings of the release commit (``e0/settings.tcl``, ``e0/eco.tcl``); final
DEF ``b3f79d4c...``, built twice in the working build from the same files with the same
result. At global route after the tree 5 gcells stood one track over the adjusted capacity,
accepted; detailed routing left no violation. The ECO stage took the repairs' chains off 5
read nets, found no remaining chain whose pin net came to 9.5 fF, made lane 2's copy's
line end in ``sg13g2_buf_4`` (its leads from 0.655, 0.776 and 0.739 ns to 0.581, 0.702 and
0.665 ns with the ECO's own extraction), and repaired setup to +0.038 ns and hold to
+0.072 ns.

A recording sign-off run of the working build (``signoff run signoff/cpm_rx_e0.toml --only
size,bench,exceptions,constrained,slack,power,routing,placement,ir,goals --record``) passed
every part but ``goals``, which asked for the removal of the pending energy row, since the
goal passed under it; ``signoff/pending`` was then emptied. Its figures are in
runs/signoff.csv::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  goals        5 of 6 items passed
            fail pending/workload_energy_nj: nothing fails under the pending row
            cpm_rx_e0:goals:workload_energy_nj: remove the row

Figures: setup +0.038 ns (functional, slow) and hold +0.072 ns (fast, both modes);
112.33 mW as routed with no power recovery (79.48 internal, 32.82 switching, 0.03 leakage;
13.10 mW in the clock network by sign-off's count); a workload of 265,633 ns and 29,839 nJ
against 30,500; 16,681 lane cycles (120.1 us); 141,563 placed cells, 2,231,097 um2, 73.6% of
the core with the macros; 8.44 m of wire and 0 router violations; a static drop of 0.125%
(1.50 mV) on VDD and 0.095% (1.14 mV) on VSS at about 94 mA a rail.

Power by class in mW, and the energy of E0 5.1's workload run by class (power times its
265,633 ns, 36,889 cycles at the printed period of 7.200 ns; leakage with the internal):

=================  ========  ========  ========================  ===========  ==============
class              C0        E0 5.0    E0 5.1, int + sw = total  5.1, nJ      5.1 against C0
=================  ========  ========  ========================  ===========  ==============
flop clock pins    32.39     32.36     32.37 + 0.02 = 32.38      8,601        -0.01
flop data          18.34     18.85     11.80 + 7.72 = 19.51      5,183        +1.17
clock root         2.35      2.32      0.92 + 0.99 = 1.91        507          -0.44
clock branches     5.23      7.18      0.76 + 3.75 = 4.51        1,198        -0.72
leaf buffers       7.08      7.46      1.65 + 4.94 = 6.59        1,751        -0.49
clock gates        0.07      0.08      0.07 + 0.02 = 0.09        24           +0.02
SRAM macros        26.26     26.26     26.19 + 0.07 = 26.26      6,976        +0.00
logic              16.45     17.68     5.15 + 12.71 = 17.86      4,744        +1.41
other buffers      2.71      2.81      0.62 + 2.60 = 3.21        853          +0.50
total              110.87    114.99    79.52 + 32.82 = 112.33    29,839       +1.46
=================  ========  ========  ========================  ===========  ==============

(5.0's figures are after its power recovery, which kept 0.05 ns; as routed it drew 115.13 mW.)
By lane, 5.1 draws 36.19, 36.50 and 35.95 mW and 3.70 mW at the top (internal 25.62, 25.48,
25.54 and 2.87; switching 10.56, 11.02, 10.41 and 0.82), 9,613, 9,696, 9,550 and 983 nJ (C0:
35.69, 35.39, 35.58 and 4.20 mW; 5.0: 37.03, 36.69, 36.73 and 4.55 mW). The tree's three classes draw 13.01 mW, 1.65 mW under C0's; the data nets'
switching stays 3.1 mW over C0's, the wires of the denser outline and of the add-compare-select
loops, which the regions hold only six cells deep.

The tree by level beside C0's and D0's (above):

=============================  ================  ================  ================
level                          C0                D0                E0 5.1
=============================  ================  ================  ================
root: cells, load, out, mW     118, 4.97 pF,     71, 3.64 pF,      80, 5.04 pF,
                               1.567 ns, 2.27    1.194 ns, 1.63    1.244 ns, 1.86
gates                          21, 1.772 ns      15, 1.353 ns      24, 1.491 ns
branches: cells, load, out,    634, 62.74 pF,    431, 42.77 pF,    594, 58.46 pF,
mW                             2.256 ns, 5.23    1.783 ns, 3.60    1.959 ns, 4.51
leaf buffers: cells, load,     2,387, 76.04 pF,  1,706, 52.59 pF,  2,395, 76.60 pF,
out, mW                        2.411 ns, 7.03    1.943 ns, 5.15    2.117 ns, 6.55
tree in all                    3,160, 144.0 pF,  2,223, 99.2 pF,   3,093, 140.4 pF,
                               14.61 mW          10.43 mW          13.00 mW
registers' mean insertion      2.414 / 1.089 ns  1.946 / 0.909 ns  2.122 / 0.992 ns
(slow / fast)
=============================  ================  ================  ================

E0's branches are inverters again (inv_8 429, inv_16 90, inv_4 43; buffers 26), its leaves
inv_4 2,189. Its 24 gates are C0's 21 and the three copies; the copies' lines add eight
repeaters (lane 0: 4, lane 1: 1, lane 2: 3), lane 2's last one an ``sg13g2_buf_4``. Routed
SRAM leads (clock check, slow / fast): 0.53 to 0.70 ns / 0.21 to 0.33 ns, inside the window;
the read nets come to 8.2 fF at most, the macros' clock slew to 0.134 ns. Port registers stand
46 ps (slow) and 24 ps (fast) from the mean.

The add-compare-select loops' wire (``scripts/loop_nets.tcl``): inner 165.9, 167.1 and
151.6 mm (5.0: 156.5, 146.1, 148.4; C0: 142.7, 131.6, 135.8), outer 71.5, 54.5 and 76.0 mm.
The regions hold the loops' last six cells, and the logic before them spreads round the
region: the loops' wire grew, which is the data nets' share of the excess over C0.

Hold cells: 1,378 (17,291 um2) against 5.0's 1,896 (20,423 um2) and C0's 1,655
(19,840 um2) (``scripts/hold_cells.py``). Spare reach 2.2 to 12.3 um; 4,323 spare cells,
2.39% of the cell area. The spare check (``scripts/check_spares.py``) reads the same reach on
the clocked database before routing (``4_cts.def``), where the groups are already fixed, as on
the final one, group by group (um from the centroid of the flops):

==========  ============  ============  ============
lane        inner ACS     outer ACS     decision
==========  ============  ============  ============
0           8.0           6.4           9.6
1           4.4           2.2           9.1
2           2.8           12.3          8.8
==========  ============  ============  ============

Lane bands: 564 of 18,372 named lane cells outside their own band,
every recursion and decision register inside it, no other lane register over 250 um out.
Edge flops at most 75.9 um from their pins.
