r17: revision D0 and release 4.0
================================

D0 is C0 with two lanes in a die of its own (specification, "Revision D0"). Run r16 took it
from the first synthesis to the layout carried forward and recorded its figures. This record
gives the release run, the figures beside C0's, the rebuilds of the earlier revisions and
the CI dry run.

Sign-off
--------

``make signoff_d0 THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of 89777c5, with an
empty build folder, rebuilt A0's layout (whose final DEF gives the pin order and ports that
D0 keeps) and D0's, ran D0's project checks (reset and pin checks, the gate-activity check
with C0's five faults on D0's gates, the three survivor checks, the outline, floorplan,
spare, clock and scan-shift checks, each with its failing case, and the routed equivalence)
and then every sign-off check, in 2,179 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 271 s
    PASS  slack        39 of 39 items passed, 334 s
    PASS  frozen       2 of 2 items passed, 495 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 607 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  mutants      2 of 2 items passed, 1208 s
    PASS  lvs          12 of 12 items passed, 1234 s
    PASS  rtl          7 of 7 items passed, 1259 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_d0: 31 passed; not applicable: rebuilt, levels, faults

The lines of the other twelve checks that passed (crossings, antenna, placement,
parasitics, grid, electrical, corners, macros, constrained, exceptions, sdc and routing)
are left out above. The goals read::

    bench_lane_cycles    16681 (at most 18500)
    lane_time_us         120.1 (at most 125)
    die_area_um2         4.0105e+06 (at most 4.16e+06)
    power_mw             78.938 (at most 100)
    workload_energy_nj   29868 (at most 37800)

The workload run printed ``test workload, seed 1, clk period 7.200 ns``, and the power run
covers 378,373 ns of it, 52,552 cycles. The lock was compared and the pending list is empty.
D0's final DEF came out byte for byte as in the working build of run r16
(``1371a741...``), and every figure of the report equals that run's.

The notes of the run: the kit's extra DRC rules were not run (a release of over 10,000
cells), and density was not checked; ``rtl`` is not a full proof (466 of 39,302 compare
points rest on 20,000 random cycles), which the routed equivalence covers with every point
proved, scan held off; coverage reached 98.4% of the lines and 96.9% of the branches, with
13 points in constant code not counted; the power run's activity has no cell delays, so glitch power is left
out; the three surviving mutants are those that ``make d0_survivor_checks`` answers
(specification, "Mutants of D0").

=============================  ================  ================  ===================
figure                         C0 (r15)          D0                limit for D0
=============================  ================  ================  ===================
clk period                     7.2 ns            7.2 ns            7.2 ns
lanes                          3                 2                 2
lane cycles                    16,681            16,681            18,500
lane time                      120.1 us          120.1 us          125 us
workload                       36,889 cycles     52,552 cycles
power                          110.9 mW          78.9 mW           100 mW
workload energy                29,451 nJ         29,868 nJ         37,800 nJ
die (um2)                      5,883,960         4,010,481         4,160,000
cell area as placed            2.225 mm2         1.534 mm2
setup, slow                    +0.182 ns         +0.126 ns         >= 0
hold, fast, both modes         +0.068 ns         +0.103 ns         >= 0
static drop, VDD and VSS       0.148%, 0.080%    0.082%, 0.089%    3% (block keeps 1%)
synthesized cells              114,809           78,193            160,000
mutants caught                 28/30, 20/20      27/30, 20/20      sign-off's bars
=============================  ================  ================  ===================

Clock tree beside C0's
----------------------

``make check_clocks`` with C0's window, on the release layout (lead of the read clock over
the mean of the macro's capture flops):

==========  ====================  =========  =========  ===============
lane        macro                 slow (ns)  fast (ns)  capture flops
==========  ====================  =========  =========  ===============
0           ``llr_io``            0.511      0.248      16
0           ``llr_oi``            0.476      0.246      16
0           metric store          0.540      0.215      64
1           ``llr_io``            0.507      0.213      16
1           ``llr_oi``            0.483      0.240      16
1           metric store          0.554      0.233      64
==========  ====================  =========  =========  ===============

The window is 0.40 to 0.75 ns at the slow corner and 0.15 to 0.45 ns at the fast one; the
smallest lead is 76 ps inside it, against C0's 11 ps. ``make test_check_clock_schedule``
failed all six macros once they hung on their capture flops' leaf nets, and
``make test_check_clocks`` failed the late port register.

==============================  ================  ================
item                            C0 (r15)          D0
==============================  ================  ================
clock gates                     21                15
tree buffers and inverters      3,155             2,226
clock wire (mm)                 382               261
``clk`` mean insertion, slow    2.414 ns          1.945 ns
``clk`` mean insertion, fast    1.089 ns          0.909 ns
registers' spread, slow         0.69 ns           0.61 ns
port registers from the mean    65 ps             51 ps (slow), 33 ps (fast)
clock tree power                14.73 mW          10.55 mW
tree power a lane               4.25 to 4.31 mW   4.37 to 4.40 mW
==============================  ================  ================

The insertion meets the aim of 2.03 ns. The tree takes 2.6% more power a lane than C0's on
the workload, because D0's lanes decode for 95% of their run against 90%; over a decoded
burst a lane's tree takes 555 nJ against C0's 570 nJ (specification, "Clock tree of D0").
This stays open in the README.

Timing by class and drop
------------------------

The timing table by class is that of run r16 (specification, "Timing of D0"), on the same
DEF: at placement with ideal clocks the metric reads at -0.142 ns (128 endpoints) and the
LLR reads at -0.074 ns (64), and after routing the tightest class is lane control into the
inner SISO at +0.124 ns. Sign-off's drop is 0.082% on VDD (0.984 mV) and 0.089% on VSS
(1.07 mV), each rail over its 38 pin shapes on TopMetal1.

The earlier revisions
---------------------

A0's final DEF came out byte for byte in the release clone (``f4928484...``), and the CI
dry run of b482a94 rebuilt A0, A1 (``0b06be3c...``) and A2 (``34b1d206...``) byte for byte.
