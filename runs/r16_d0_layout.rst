r16: revision D0, outline and first layouts
===========================================

D0 is C0 with two lanes in a die of its own (specification, "Revision D0"). Its RTL was
synthesized at 7.2 ns with the project's flow, the outline derived from that netlist, and
every layout below went from synthesis to GDS at four threads (about 6 minutes).

Size and outline
----------------

The first synthesis gave 78,203 cells (2.228 mm2 with the macros), against the plan's
80,000. The floorplan stage counts the flops at their scan size::

    outline: 1374432 um2 of cells and 1026853 um2 of macros fill 62.0% of the 2421.60 x 1617.84 um core

The derivation is in the specification ("Floorplan of D0"): a 2,421.60 by 1,617.84 um
core, two bands of 214 rows, and a die of 2,444.64 by 1,640.52 um (4,010,481 um2, under the
bound of 4,160,000 um2). ``make d0_outline_check`` passes at 61.99% and fails a core 5%
wider at 59.04%.

Lane bands
----------

The first placement, with the lanes free, left 495 of the 12,246 named lane cells outside
their own band (``scripts/lane_bands.py``). C0's placement has 2,061 of 18,369 outside.

A second placement kept each lane's registers in its band with an inclusive region over
the whole band. It stopped in global placement::

    [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of no region, buffers of ports and clock trees among them, need rows outside.
    [ERROR GPL-0303] Region top-level has no free row area for its instances.

The placer keeps a region's area for its members, so two bands that cover the core leave no
rows for the dispatcher, the output unit, the register shell, the port buffers or the clock
tree. Only the registers carry their unit's name after synthesis, so a region could not
hold a unit's logic either. The fences were dropped, their script is not kept, and the flow
keeps the free placement.
Its crossings are units that meet the shared units at the boundary between the bands:

====  =====================  =====  ===============  ==============
lane  unit                   cells  outside the band  farthest (um)
====  =====================  =====  ===============  ==============
0     lane control           430    100              197
1     Laurent filter         1,186  186              242
1     decision register      512    206              174
1     ``u_changed_tie``      1      1                484
====  =====================  =====  ===============  ==============

Every SISO, store and observation buffer stays in its band (``doc/d0_units.png``).

Layout
------

The kept run is the free placement, with C0's settings for the spares, the SISO control
boxes, the routing layers and the SRAM schedule (0.55 ns)::

    4_cts setup       worst slack max 0.072
    5_global_route    worst slack max 0.254, worst slack min -0.040
    5_global_repaired worst slack max 0.236, worst slack min 0.100
    eco: setup 0.129 ns, hold -0.005 ns, 0 router markers
    6_eco             worst slack max 0.124, worst slack min 0.103

Global routing had no overflow, and the ECO stage's hold repair (417 delay cells on 13
endpoints) left +0.103 ns. A sign-off run of everything but the lock, coverage and mutants
(``--only`` with its own folder) passed every layout, timing and deck check::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed

Its report gives 0.126 ns of setup and 0.103 ns of hold, 78.94 mW and 29,868 nJ on the
workload, a die of 4,010,481 um2, 16,681 lane cycles, a drop of 0.089% and 10.55 mW in the
clock tree.

Three checks failed. ``structure`` failed the allowed constant output ``dec_desc[15]`` as
matching nothing, because synthesis keeps the output unit's register for that bit, so the
entry was taken out of D0's configuration. ``bench`` and ``gatesim`` failed the ``stalls``
run on the bench's watchdog (172,800 cycles), which the record of the release, r17, takes
up.

======================================  ==========  ==========
figure                                  C0 (r15)    D0
======================================  ==========  ==========
setup, slow corner (ns)                 +0.182      +0.126
hold, fast corner (ns)                  +0.068      +0.103
``clk`` mean insertion, slow (ns)       2.414       1.945
tree buffers and inverters              3,155       2,226
clock wire (mm)                         382         261
cell area as placed (mm2)               2.225       1.534
power on the workload (mW)              110.9       78.9
workload (cycles)                       36,889      52,552
energy of the workload (nJ)             29,451      29,868
static drop, worse rail                 0.148%      0.089%
======================================  ==========  ==========

Nothing else was tried. The leads of the six 512-word SRAMs came out at 0.48 to 0.55 ns
at the slow corner with C0's request, and the mean insertion under the aim of 2.03 ns, so
the tree settings stayed C0's.
