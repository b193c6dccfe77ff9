r21: release 5.1, revision E0 signed off
=========================================

Release run
-----------

A fresh clone of 2f297ae with an empty build folder (a link to a new folder under
/var/cache) ran E0's release: the prerequisites of ``make signoff_e0`` (``e0_rtl_checks``,
``e0_gate_check``, ``test_e0_gate_check``, ``e0_survivor_checks``, ``e0_layout_checks`` and
A0's final DEF), which built A0's and E0's layouts from synthesis to GDS and ran E0's project
checks with their failing cases, in 1,265 s, then ``signoff run signoff/cpm_rx_e0.toml -j 8
--release`` in 2,372 s. At 2f297ae ``make signoff_e0`` still named the direct proof of the
routed netlist against the RTL (``equivalence_routed_e0``) among its prerequisites; that proof
gives no answer (below), so it was left out of this run, and 3a7adfa takes it out of the
prerequisites. The release run's own ``equiv`` check proves the routed netlist against the
synthesized one.

Every sign-off check passed under the release bars::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  crossings    7 of 7 items passed, 242 s
    PASS  placement    3 of 3 items passed, 342 s
    PASS  grid         7 of 7 items passed, 399 s
    PASS  antenna      1 of 1 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  electrical   19 of 19 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 472 s
    PASS  slack        39 of 39 items passed, 486 s
    PASS  corners      12 of 12 items passed, 502 s
    PASS  frozen       2 of 2 items passed, 693 s
    PASS  macros       15 of 15 items passed, 705 s
    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  clocks       16 of 16 items passed, 791 s
    PASS  exceptions   3 of 3 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 793 s
    PASS  sdc          21 of 21 items passed, 797 s
    PASS  power        4 of 4 items passed, 832 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  lvs          12 of 12 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 1670 s
    PASS  routing      6 of 6 items passed, 1679 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  rtl          7 of 7 items passed, 2372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_e0: 31 passed; not applicable: rebuilt, levels, faults

The goals read::

    bench_lane_cycles    16681 (at most 18500)
    lane_time_us         120.1 (at most 125)
    die_area_um2         5.2289e+06 (at most 5.23e+06)
    power_mw             112.33 (at most 115)
    workload_energy_nj   29839 (at most 30500)

The lock was compared and the pending list is empty. The workload run printed its clk period
of 7.200 ns, and the power run covers 265,633 ns of it (36,889 cycles). Setup slack is
+0.038 ns (function mode, slow corner) and hold slack +0.072 ns (fast corner; +0.072 ns in
shift mode too); power 112.33 mW (internal 79.48, switching 32.82, leakage 0.03; clock
13.10 mW by sign-off's own split), static drop 0.125% (1.50 mV), 0 router violations, DRC
and LVS clean with the kit's extra rules left out, as sign-off does at this size. Every figure
equals the recording run's of run r20 (``runs/signoff.csv``), and ``record`` passed. The
mutant draw's two survivors are C0's (the inner ``pass_done`` term and the outer
``stage_valid`` reset), each with its check in E0's survivor checks. Sign-off's ``rtl`` check
is not a full proof (708 of 56,910 points rest on 20,000 random cycles); the routed
equivalence below covers the routed netlist.

E0's final DEF in the release clone is ``b3f79d4c...``, byte for byte as in the working build
of run r20; A0's, rebuilt as the pin reference, ``f4928484...``.

Routed equivalence
------------------

E0's SRAM clock (``flow/macro_gates.tcl``) adds a copy of each lane's clock gate that the
RTL does not have. The copy's latch and its original's take the same enable on every low
phase of the clock, so they agree from the first clock edge on, but they may power up apart.

Sign-off's ``equiv`` check proves the routed netlist equal to the synthesized one, with each
register's clock, edge, reset and set: it passed in the working build (6 of 6 items) and in
the release run (above). The synthesized netlist is proved equal to the RTL with every
point and scan held off (``make equivalence_synth_e0``, 40 s, exit 0). Together they are
E0's routed equivalence in CI (``check_e0_layout``).

The direct proof of the routed netlist against the RTL, as A0 to D0 run it
(``make equivalence_routed_e0``, scan held off, one hour), ran on the routed database
b3f79d4c... and gave no answer:

=========================================  ========================================  ==========
setting                                    outcome                                   time
=========================================  ========================================  ==========
each power-up of the layout as one of the  no answer: budget spent; the designs may  3,163 s
RTL (the project's setting)                differ from some power-up, no difference
                                           found after a reset
the same, gate copies allowed              stopped undecided                         240 s
registers paired one to one, gate copies   refused: 265 registers without partner    12 s
allowed                                    (262 spare flops and three copies'
                                           latches), 131 points not compared in
                                           full
free registers alike after four ticks      stopped undecided                         2,880 s
library clock gates taken as enables       stopped undecided                         1,260 s
both designs from a reset held four ticks  stopped undecided                         660 s
=========================================  ========================================  ==========



Earlier revisions
-----------------

``make released_revisions`` on a fresh clone of a154e8a (the flow of 2f297ae and
3a7adfa; the commits after it change only E0's records, pending list, pictures and CI targets) with an empty
build folder, beside the release run, passed in about 4,900 s (``released_revisions: all steps
passed``): for each of B0, C0 and D0 its function part (lock, design, bench, coverage and
mutants, reset and pin checks with their failing cases, gate-activity checks with their
faults, survivor checks and proofs with their failing cases), its layout from synthesis to
GDS with the floorplan, spare, clock, scan-shift and outline checks and their failing cases,
the early sign-off run, sign-off timing, and the routed equivalence (exit 0 for each). Coverage
and mutants passed in each (mutant checks of 544, 615 and 724 s). Their DEF came out byte for
byte:

========  ================================================================
revision  final DEF, sha256
========  ================================================================
A0        f4928484522155bcfbe1... (release clone and CI clone)
A1        0b06be3c77f5bcf2d362... (CI clone)
A2        34b1d206a8f31537d034... (CI clone)
B0        8c141b0d95a254efb740807a0369a826e07dffcf9c8b410f57b037935041aa0f
C0        f1498f253e4bda547fcacd4f1b11b626dd4f745af3e7c006adcd970b6aca9bff
D0        1371a741378fcbe9a9b4b7f2852865f0b7a8fad4d3c035cd203d379dba6be6dc
========  ================================================================

The views of A0 to D0 were not rebuilt for this release.

CI
--

A dry run of ``.ci/run`` on a fresh clone of 3a7adfa, with an empty HOME and an empty build
folder, passed in 1,649 s (``ci exit 0``), on cores 8 to 14 beside the release run and the run
of the earlier revisions:

==================  ======  ================================================================
part                time    notes
==================  ======  ================================================================
check_a_layout      1,638   A0 to A2; A0's routed equivalence exit 0
check_e0_layout     1,338   E0's flow to GDS and checks with their failing cases; spare check
                            PASS (2.2 to 12.3 um); early run and sign-off timing (+0.038 ns,
                            +0.072 ns); sign-off ``equiv`` 6 of 6; synthesized netlist
                            against the RTL exit 0
check_e0_function   950     E0's lock, design, bench, coverage and mutants, reset and pin
                            checks, gate-activity and survivor checks
check_a_function    607
check_released      295     lock, design and bench of B0, C0 and D0
==================  ======  ================================================================

DEF hashes of the CI clone: A0 ``f4928484...``, A1 ``0b06be3c...``, A2 ``34b1d206...``, as in
runs r19, and E0 ``b3f79d4c...``, as in the working build and the release clone.
