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
``make released_revisions`` on a second fresh clone of 89777c5, beside the release run,
rebuilt B0 and C0 with their former CI parts (function with coverage and mutants, reset,
pin and gate-activity checks, the layout to GDS with its project checks, early sign-off,
timing and routed equivalence) and passed in 3,409 s. Their DEF are the released ones::

    8c141b0d95a254efb740807a0369a826e07dffcf9c8b410f57b037935041aa0f  build/b0/flow/final.def
    f1498f253e4bda547fcacd4f1b11b626dd4f745af3e7c006adcd970b6aca9bff  build/c0/flow/final.def

D0's is ``1371a741378fcbe9a9b4b7f2852865f0b7a8fad4d3c035cd203d379dba6be6dc`` and A0's
``f4928484522155bcfbe1ad755043d834e2857ef76aba059265c7fb8b0f551d1f``.

Views
-----

The pin section that the views check reads for D0 is in the integration notes ("Revision
D0"), committed after the release commit, so the views were written and checked in the
release clone moved to 6a35b3e, which changes only documents (``make views_d0
check_views_d0``, 48 s). The SDC views of both modes at the three corners match the
constraints to 0.000 ps on all 196 signal ports, the timing models match flat timing within
2.567 ps (slow), 2.468 ps (typical) and 1.713 ps (fast), and the LEF and GDS hold 196
signal pins and the two supplies, with no shape on TopMetal2. In the second clone, moved to
the same commit, ``make views_c0 test_check_views_d0`` read C0's views against D0's pin
section and failed them as it must, on 48 supply shapes against 38. The other revisions'
views and ``test_check_views`` were not run again for this release; they are as at
release 3.0.

CI
--

A dry run of ``.ci/run`` on a fresh clone of 6a35b3e with an empty HOME passed in 1,599 s,
alone on the machine. ``make check`` builds A0's floorplan and then runs five parts side by
side, each taking that floorplan as it stands (``A0_PINS_READY``), so that no part reads
A0's stage hashes while A0's own part may write them:

=====================  ========  ==============================================================
part                   time (s)  content
=====================  ========  ==============================================================
``check_a_function``   292       A0's model tests, reset and pin checks with their failing
                                 cases, and sign-off's function checks
``check_a_layout``     1,587     A0's flow to GDS with its checks, early sign-off, timing,
                                 both equivalence checks, and the respins A1 and A2
``check_d0_function``  748       D0's function with coverage and mutants, reset, pin,
                                 gate-activity and survivor checks
``check_d0_layout``    718       D0's flow to GDS at 7.2 ns, its checks with their failing
                                 cases, early sign-off, timing and routed equivalence
``check_released``     159       sign-off's lock, design and bench checks of B0 and C0
=====================  ========  ==============================================================

The clone's DEF were A0 ``f4928484...``, A1 ``0b06be3c...``, A2 ``34b1d206...`` and D0
``1371a741...``. The dry run of b482a94, with D0's recording sign-off run sharing the
machine, had taken 1,693 s. The layouts of B0 and C0 left CI for ``make
released_revisions`` above.
