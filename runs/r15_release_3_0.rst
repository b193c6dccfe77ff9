r15: revision C0 and release 3.0
================================

C0 is B0 at 7.2 ns (specification, "Revision C0"). Run r14 took it from the timing table to
the layout carried forward. This record gives the release run, the figures beside B0's and
the CI dry run.

Timing before and after, by class
---------------------------------

The flow's timer at the slow corner in mode ``func`` (``scripts/timing_classes.tcl``), B0's
routed layout timed at 7.2 ns (``make c0_timing_table``) against C0's
(``make c0_timing_classes TABLE_SLACK=0.3``):

======================================  ==================  ======================
class                                   B0 at 7.2 ns        C0
                                        (ends, WNS ns)
======================================  ==================  ======================
lane control into the inner SISO        12, -0.218          none under +0.3
``llr_io`` reads                        48, -0.203          32 under +0.3, +0.216
``llr_oi`` reads                        45, -0.182          48 under +0.3, +0.182
metric store reads                      169, -0.136         55 under +0.3, +0.261
outer add-compare-select loop           1, -0.027           none under +0.3
branch metrics and extrinsic trees      1, -0.006           none under +0.3
every other class                       0                   none under +0.3
hold, fast corner, both modes           0 fail (+0.108)     0 fail (+0.069)
======================================  ==================  ======================

Clock schedule of the 512-word SRAMs
------------------------------------

``make check_clocks`` with C0's window, on the release layout (slow and fast corners, lead of
the read clock over the mean of the macro's capture flops):

==========  ====================  =========  =========  ===============
lane        macro                 slow (ns)  fast (ns)  capture flops
==========  ====================  =========  =========  ===============
0           ``llr_io``            0.471      0.221      16
0           ``llr_oi``            0.463      0.208      16
0           metric store          0.614      0.256      64
1           ``llr_io``            0.517      0.265      16
1           ``llr_oi``            0.512      0.233      16
1           metric store          0.597      0.241      64
2           ``llr_io``            0.552      0.255      16
2           ``llr_oi``            0.411      0.206      16
2           metric store          0.513      0.211      64
==========  ====================  =========  =========  ===============

The window is 0.40 to 0.75 ns at the slow corner and 0.15 to 0.45 ns at the fast one. Every
clock pin's slew is under 0.2 ns and every read data net under 10 fF, and
``make test_check_clock_schedule`` fails all nine macros once they hang on their capture
flops' leaf nets.

Clock tree beside B0's
----------------------

==========================  =========  =========
item                        B0 (r13)   C0
==========================  =========  =========
clock gates                 21         21
tree buffers and inverters  3,023      3,155
clock wire (mm)             398        382
clock power (mW)            15.34      14.73 (at 7.2 ns)
``clk`` mean insertion,     2.354      2.414
slow corner (ns)
``clk`` mean insertion,     1.031      1.089
fast corner (ns)
==========================  =========  =========

The clock power stays under B0's scaled to 7.2 ns (17.0 mW), but the insertion misses the
aim of 2.03 ns (run r14 gives the cause and the tries).

Sign-off
--------

``make signoff_c0 THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of 37ffe55, with an
empty build folder, rebuilt A0's and C0's layouts, ran C0's project checks (reset, pin,
gate-activity and survivor checks with their failing cases, floorplan, spares, clocks with
the SRAM schedule, scan shift, routed equivalence) and then every sign-off check, in 56
minutes::

    PASS  frozen       4 of 4 items passed, 658 s
    PASS  power        4 of 4 items passed, 806 s
    PASS  slack        39 of 39 items passed, 826 s
    PASS  clocks       16 of 16 items passed, 1082 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  mutants      2 of 2 items passed, 1662 s
    PASS  lvs          12 of 12 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  rtl          7 of 7 items passed, 2238 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_c0: 31 passed; not applicable: rebuilt, levels, faults

The workload run printed ``test workload, seed 1, clk period 7.200 ns`` (design review,
C4).

========================  ==============  ==============  ===================
figure                    B0 (r13)        C0              limit for C0
========================  ==============  ==============  ===================
clk period                8.0 ns          7.2 ns          7.2 ns
lane cycles               16,681          16,681          18,500
lane time                 133.4 us        120.1 us        125 us
power                     103.1 mW        110.9 mW        150 mW
workload energy           30,437 nJ       29,451 nJ       39,800 nJ
setup, slow               +0.584 ns       +0.182 ns       >= 0
hold, fast                +0.108 ns       +0.068 ns       >= 0
static drop, VDD and VSS  0.093%, 0.075%  0.148%, 0.080%  3% (block keeps 1%)
synthesized cells         114,550         114,809         200,000
mutants caught            28/30, 20/20    28/30, 20/20    sign-off's bars
========================  ==============  ==============  ===================

The lock was compared and the pending list is empty. As at the earlier releases, the kit's
extra DRC rules were left out and sign-off's ``rtl`` check is not a full proof, which the
routed equivalence covers.

The first release run, on a fresh clone of d757fa2, passed 30 checks and failed ``record``
alone: ``lane_time_us``, the one goal that C0 adds, was not in ``runs/signoff.csv``,
because the figures had been recorded from a run without the ``goals`` check. A bench and
goals run with ``--record`` (37ffe55) added it, and the release run above was made again
from a fresh clone. Its figures are those of the first run.

The earlier revisions
---------------------

The CI dry runs rebuilt A0, A1, A2 and B0 after the flow gained C0's tree script, the
fitted control boxes and the spare grid on the nearest gate, each of which stays off for
them. Their DEF are byte for byte the released ones: A0 ``f4928484...``, A1
``0b06be3c...``, A2 ``34b1d206...`` and B0 ``8c141b0d...``. C0's DEF came out the same in
the working build, both CI clones and the release clone of 37ffe55 (``f1498f25...``), with four
threads each time.

CI
--

A dry run of ``.ci/run`` on a fresh clone of 37ffe55 with an empty HOME passed in 2,090 s,
while the release run took the rest of the machine. ``make check`` now builds A0's floorplan
and then runs five parts side by side:

=====================  ========  ==============================================================
part                   time (s)  content
=====================  ========  ==============================================================
``check_a``            2,078     A0 and its respins, as before (1,648 s at release 2.0)
``check_b0_function``  726       B0's function with mutants, reset, pin and gate-activity checks
``check_b0_layout``    1,277     B0's flow to GDS, its checks, early sign-off, timing and
                                 routed equivalence
``check_c0_function``  808       the same for C0 at 7.2 ns, with the survivor checks
``check_c0_layout``    1,232     C0's flow to GDS at 7.2 ns, its checks with the SRAM
                                 schedule, early sign-off, timing and routed equivalence
=====================  ========  ==============================================================

The time is 7 minutes over release 2.0's and over the aim of about 30 minutes. ``check_a``
alone sets it, and it took 1,648 s when three parts shared the machine. A1's and A2's
rebuilds stay in CI. An earlier dry run, of d757fa2, stopped in ``check_c0_function``,
whose function target had been lost from ``c0/c0.mk`` (dc621bf restored it), while its
other four parts passed and rebuilt A0 to B0 to the same DEF.
