r13: revision B0 and release 2.0
================================

B0 is a full-layer revision that replaces A2 in the chip and pays for its masks in power
(specification, "Revision B0"). The work started from a power table, not from the RTL.

Power table
-----------

A ``--only power`` sign-off run on A2's rebuilt layout (``signoff run
signoff/cpm_rx_a2.toml --only power``, 515 s) gave 190.11 mW, the release figure.
``python3 scripts/power_table.py`` on its ``power/instances.tsv`` divided it by class and
by unit, and ``make unit_activity`` counted on A2's workload run how often each unit's
registers load:

======================================  ========  ===========================================
class (three lanes and the top)         mW        note
======================================  ========  ===========================================
flop clock pins                         86.47     estimate: the timer's clock-pin energy per
                                                  cycle times the cycles each flop is clocked
flop data                               19.52
clock tree (root, branches, leaves)     34.84
SRAM macros                             23.71     access energy only
logic and other buffers                 25.54
======================================  ========  ===========================================

The inner SISOs drew 73.6 mW, the outer SISOs 25.8, the filters 25.4, the metric stores
21.2 and the decision registers 11.2, yet each lane clock ran 93.3% of the run while its
inner and outer SISOs loaded in 45% of the cycles, the decision register in 22%, the
filter in 6% and the burst records in 8 cycles. Every SRAM enable was a real access, and
the kit's model charges nothing on a clock edge without an enable, so the memory measure
was worth nothing (design review, B3). Gating the units by their idle shares predicted
about 111.5 mW (an estimate, 78.9 mW saved), so the layout went ahead.

RTL and testbench
-----------------

``b0/rtl`` is a full copy of A2's patched RTL with 18 clock gates: per lane the filter,
burst records, inner SISO, outer SISO and decision register, and at the top the
dispatcher's snapshots, the register sets and the counters, each an instance of
``clock_gate`` on the root clock with ``scan_en`` as its test enable. The ID's revision
field comes from four tie cells. B0's testbench is A2's with ``b0/tb.patch``, which changes
the ID's expected value. All twelve runs pass, with 16,681 lane cycles as in A2.

The gate-activity check (``make b0_gate_check``, about 20 s) found two gates open with
nothing to do: the outer gate while an outer backward pass waited for the output unit
(86 to 94% of the ``stalls`` run), and the snapshot gate while a first sample waited for a
lane (78%). Both enables were fixed in the RTL and the outer bound made exact. The workload
run had neither wait, so power did not move. ``make test_b0_gate_check`` fails on an inner
gate held open, which the bench alone passes, and on a decision gate held closed.

Sign-off's mutants on B0's RTL, before any layout: 28 of 30 and 20 of 20 caught. The two
survivors are the inner ``pass_done`` term and the outer ``stage_valid`` reset, both
survivors of A0's draw as well. No mutant landed on a gate enable.

Layout
------

The first full layout (114,545 cells) gave 101.29 mW and 29,893 nJ, but its pins were not
A0's: ``place_pins`` had placed them for B0's netlist, and sign-off's ``frozen`` check
listed 193 moved pins. Its global route had also left six gcells one track over capacity
in the gap between lane 2's observation buffers, which a 40 um gap cured. Four changes
followed, each for a report:

- Pins are now copied from A0's floorplan (``flow/pins_from_def.tcl``), and the gaps are
  A0's 30 um again, because the 40 um gaps had moved six short TopMetal1 pieces of the
  supply pins, which the views check found (42 shapes where A0 has 48).
- Each SISO's token pipeline is kept in a box of 100 um around its recursion
  (``flow/siso_control.tcl``). In A2 these registers sat 0.4 to 1.2 mm from the recursion,
  spread by the placer along the way from lane control, which the configuration bus holds
  in the west strip, so A2's ECO had to drive its outer ``start`` net 1 mm through a spare
  buffer.
- With the boxes, lane 1's outer datapath took one Metal3 track more than a gcell had in
  front of its inner-to-outer LLR store, so B0 keeps 0.30 of Metal3 back, not 0.35.
- Placement repair had joined the three tie-low revision bits onto one tie cell and
  deleted the other two, so B0 keeps those ties and their nets from repair.

=======================  =============  =============  ==================================
``start`` register to    A2 (um)        B0 (um)        B0's ``stage_valid`` (um)
recursion centroid
=======================  =============  =============  ==================================
lane 0 inner, outer      494, 1,154     72, 247        125, 183
lane 1 inner, outer      412, 965       39, 186        84, 143
lane 2 inner, outer      469, 993       77, 246        112, 226
=======================  =============  =============  ==================================

The final layout (cf0cd69) routes with no overflow and no router marker, and the flow's
own timing after the ECO stage reads +0.58 ns setup and +0.11 ns hold. The project's
checks pass on it: floorplan, spares (4,257 cells, 2.38%, every anchored group within
8 um), clocks (port registers at most 89 ps from the mean at the slow corner), scan shift
(16 chains), each with its failing case, and ``equivalence_routed_b0`` proves the routed
netlist equal to B0's RTL at every point with scan held off. B0's views pass their checks
(SDC 0.000 ps, models within 2.7 ps, LEF and GDS).

Clock tree beside A2's
----------------------

==========================  =========  =========
item                        A2         B0
==========================  =========  =========
clock gates                 3          21
tree buffers                2,674      3,023
clock wire (mm)             339        398
clock power (mW)            34.86      15.34
leaf buffers (mW)           24.63      9.46
flop clock pins (mW)        86.47      29.97
``clk`` mean insertion,     2.03       2.354
slow corner (ns)
==========================  =========  =========

Each gate has a tree of its own, so B0 has more buffers and wire than A2, but most of them
stop with their gates. A tree with fewer buffers was not tried. The extra gate stage adds
0.34 ns of insertion delay at the slow corner, which the integration notes give the chip.

Power by unit, before and after
-------------------------------

===========================  ========  ========
unit, three lanes (mW)       A2        B0
===========================  ========  ========
inner SISO                   73.64     41.06
outer SISO                   25.77     16.53
filter                       25.39     2.96
metric store                 21.15     21.31
decision register            11.19     4.42
burst records                7.80      0.12
dispatcher snapshots         4.71      0.04
register sets, counters      3.29      0.07
other units                  17.17     16.63
total (sign-off)             190.11    103.14
===========================  ========  ========

Sign-off
--------

``make signoff_b0 THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of cf0cd69, with an
empty build folder, rebuilt A0's and B0's layouts, ran B0's project checks (reset, pin and
gate-activity checks with their failing cases, floorplan, spares, clocks, scan shift,
routed equivalence) and then every sign-off check, in 44 minutes::

    PASS  frozen       4 of 4 items passed, 538 s
    PASS  slack        39 of 39 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 625 s
    PASS  clocks       16 of 16 items passed, 841 s
    PASS  power        4 of 4 items passed, 865 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  lvs          12 of 12 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 1658 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_b0: 31 passed; not applicable: rebuilt, levels, faults

========================  ==============  ==============  ===================
figure                    A2 (r12)        B0 (r13)        limit
========================  ==============  ==============  ===================
power                     190.1 mW        103.1 mW        150 mW (B0)
workload energy           56,103 nJ       30,437 nJ       44,250 nJ (B0)
lane cycles               16,681          16,681          18,500
setup, slow               +0.635 ns       +0.584 ns       >= 0
hold, fast                +0.093 ns       +0.108 ns       >= 0
static drop, VDD and VSS  0.109%, 0.160%  0.093%, 0.075%  3% (block keeps 1%)
synthesized cells         115,366         114,550         200,000
mutants caught            26/30, 20/20    28/30, 20/20    26/30, 14/20
========================  ==============  ==============  ===================

The lock was compared and the pending list is empty. As at the earlier releases, the kit's
extra DRC rules were left out and sign-off's ``rtl`` check is not a full proof (1,413 of
56,711 compare points rest on random cycles), which the routed equivalence covers. The
figures equal those recorded from the working build at cf0cd69 (``record``).

The earlier revisions
---------------------

The CI dry run below rebuilt A0, A1 and A2 from cf0cd69, after the flow gained the settings
file, anchored spare groups, copied pins and control regions that B0 uses. Their DEF are
byte for byte the released ones: A0 ``f4928484...``, A1 ``0b06be3c...`` and A2
``34b1d206...``, as in run r12. B0's DEF came out the same in the working build, the CI
clone and the release clone (``8c141b0d...``), with four threads each time.

CI
--

A dry run of ``.ci/run`` on a fresh clone of cf0cd69 with an empty HOME passed in 1,649 s,
while the release run of B0 took the rest of the machine. ``make check`` now runs three
parts side by side: ``check_a`` (A0 and its respins, as before) took 1,648 s,
``check_b0_function`` (lock, design, bench, coverage and mutants on B0's RTL, the reset,
pin and gate-activity checks) 610 s, and ``check_b0_layout`` (B0's flow to GDS and its
checks, early sign-off, timing and routed equivalence) 989 s. Release 1.1's dry run without
B0 took 1,530 s. A1's and A2's rebuilds stay in CI, since ``check_a`` alone still sets the
time.
