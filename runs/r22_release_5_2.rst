r22: release 5.2, the register port request flag in every revision
===================================================================

Fault
-----

The register port shell loaded its held address, direction and data whenever it was idle
with ``reg_req`` high, and either reset leaves it idle (design review, S4). On the shell as
it stood, the two bench cases that the specification's "Register port request flag" section
describes fail as the fault predicts (``scripts/run_bench.py --only reset_core reset_reg``
on A0's RTL with the old ``reg_port.sv``)::

    FAIL test=reset_core  BENCH FAIL: reset_core at 498953.3 ns (cycle 62369): write held across a core
         reset, bus changed after reg_ack: register 0x01 reads 0x00000808, expected 0x00000305
    FAIL test=reset_reg   BENCH FAIL: reset_reg at 380193.3 ns (cycle 47524): write held across a register
         port reset, bus changed after reg_ack: register 0x04 reads 0x12345678, expected 0x56aedf4c

With the flag both pass, and so do all twelve runs of every revision's bench.

New layout or ECO
-----------------

A first layout of A0 from the mended RTL with the released settings left 8 gcells over
the adjusted capacity after 18 extra iterations of global routing, at (259, 1181) um by
the sample pins (113% of what detailed routing can fill), where the released layout had
none: the one flop and two gates more had moved the whole placement. A new layout of each
revision would have reopened timing, congestion and power closure in five outlines, two of
them at 7.2 ns with under 0.2 ns of slack, so each closed database takes the flag by a metal
ECO instead, from the spare cells that the floorplan keeps for such changes.

The layout's netlist is synthesized from the shell as it stood (``eco/port/``), and the
finished DEF of every revision rebuilds byte for byte with the released one before the ECO.
The final DEF after the ECO (SHA-256, first eight digits) is the same in the working build
as in the release clones (A0's as built for the pins of B0's, C0's and D0's release runs) and
in CI's dry run (A0, E0):

========  ==============  ====================
revision  finished DEF    after the ECO
========  ==============  ====================
A0        f4928484...     3be7c5d6...
B0        8c141b0d...     65de908b...
C0        f1498f25...     761d0138...
D0        1371a741...     ab5ad748...
E0        b3f79d4c...     23a86ead...
========  ==============  ====================

ECO attempts
------------

The first ECO on A0 wired the flag's output straight to the NOR, the NANDs and the next
flop of the shell chain, with ``reg_req`` taken at its port buffer. It routed clean, but the
flow's timer read hold at the fast corner of -0.366 ns at the chain's next flop, -0.363 ns
at the flag's input and -0.12 to -0.17 ns at the held fields::

    u_reg_port.held_wdata[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)    0.656    0.290   -0.366 (VIOLATED)
    spare_grid_1_0_sdfrbpq_1/D (sg13g2_sdfrbpq_1)                0.665    0.303   -0.363 (VIOLATED)
    u_reg_port.held_wdata[21]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)     0.658    0.489   -0.168 (VIOLATED)

The shell clock's 0.6 ns hold uncertainty is met elsewhere by the delay cells that the flow
put on the shell's paths (two ``dlygate4sd3`` and a buffer behind ``reg_req``). The second
attempt took ``reg_req`` behind those cells and put eight spare cells wired as buffers
(``buf_2``, ``buf_4``, ``a21o``, ``mux2``, ``xor2``) on the flag's output: hold read +0.13 ns
or more on every new path, but the scan shift check found chain 15 broken at the flag, since
it follows a chain through buffers and inverters only::

    FAULT chain 15: spare_grid_1_0_sdfrbpq_1 leads to 0 scan inputs or outputs ()

The delay line is now twelve plain spare buffers. A line with inverter pairs stopped the
route where a spare inverter's output had no access point (``spare_grid_1_19_inv_1``), which
the spare script's test of shut-in outputs had not seen; B0's route then found a buffer
shut in the same way (``spare_grid_24_22_buf_2``), so the stage now runs the ECO again
without such a cell. On A0 the kept ECO reads, at the fast corner with the layout
constraints::

    spare_grid_1_0_sdfrbpq_1/D (sg13g2_sdfrbpq_1)                0.665    0.821    0.156 (MET)
    spare_grid_1_0_sdfrbpq_1/SCD (sg13g2_sdfrbpq_1)              0.651    0.870    0.219 (MET)
    u_reg_port.held_wdata[3]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)    0.657    1.001    0.344 (MET)
    u_reg_port.held_wdata[21]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)     0.658    1.232    0.574 (MET)

and the scan shift passes on all 16 chains (chain 15 one flop longer).

The ECO in each revision
------------------------

============  =============  ========  ======  ======  ===================  ===================
revision      spare group    distance  cells   nets    before the ECO (ns)  after the ECO (ns)
============  =============  ========  ======  ======  ===================  ===================
A0            spare_grid_1   28.5 um   19      38      +0.632, +0.093       +0.632, +0.093
B0            spare_grid_0   70.4 um   20      41      +0.582, +0.107       +0.582, +0.099
C0            spare_grid_0   84.1 um   20      39      +0.182, +0.069       +0.182, +0.069
D0            spare_grid_0   53.4 um   20      39      +0.124, +0.103       +0.124, +0.068
E0            spare_grid_0   108.3 um  19      38      +0.038, +0.072       +0.038, +0.072
============  =============  ========  ======  ======  ===================  ===================

Setup and hold are the flow's timer's at the slow and fast corners (the ECO stage's report
before, the register port stage's after). D0's hold is now set by the flag's input
(+0.068 ns) and the request level's (+0.078 ns). Every route left no violation, the
router's check of each whole layout found nothing, and no signal net is without a wire.
A1's and A2's ECOs on A0's new database took 86 and 7 spare cells, as before
(``runs/spare_cells.csv``).

Front-end layers
----------------

The finished DEF of each revision before the ECO was streamed to GDS as the flow streams its
final DEF (``flow/gds.py``), and ``scripts/xor_front_end.py`` compared it with the revision's
final GDS, by hand, outside make: every layer below Metal1 is equal in A0, B0, C0, D0 and
E0 (the 5 layers that hold shapes equal and the other 79 empty in both, 41 to 78 s each)::

    xor_front_end: PASS, 5 front-end layers equal (Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing, NWell.drawing), in 65 s

A1's and A2's own XOR against A0's layout of release 5.2 passed in CI's dry run (A1) and in
their release runs.

Equivalence
-----------

Every routed netlist is proved equal to its mended RTL, every point, scan held off:
``equivalence_routed`` (A0), ``equivalence_routed_a1``, ``equivalence_routed_a2``,
``equivalence_routed_b0``, ``equivalence_routed_c0`` and ``equivalence_routed_d0``, each in
under a minute; for E0 sign-off's ``equiv`` check proves the routed netlist against the
synthesized netlist of E0's RTL, and ``equivalence_synth_e0`` that netlist against the RTL.
E0's direct proof (``make equivalence_routed_e0``) was started once more and stopped after
2,280 s without an answer, to free its cores for the release runs; it stays out of CI.

Router reports in CI
--------------------

The ECO stage of every main flow now stops on its last router report
(``scripts/last_router_report.py``): ``6_eco_drc.rpt`` where it routed, ``5_route_drc.rpt``
where it did not, and a missing report stops it as well. ``test_last_router_report`` feeds
it a report with one short and no report at all, and both stop the layout. The register
port stage adds the router's check of the whole layout and a count of signal nets without
a wire.

Sign-off record
---------------

E0's first release run at b049b04 (with the commits before it) passed every check but
``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 4908, recorded as 4904 (within 0.02)
    SIGNOFF FAIL cpm_rx_e0 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every revision's layout with the flag has 4 more excepted endpoints and 2 more timed ones
than its record. The release runs of A0 and D0 at b049b04 were stopped before sign-off
began, since they would have failed the same way, and a run of each revision's own with
``--only size,placement,routing,power,slack,constrained,exceptions,bench,goals --record``
(A1 and A2: ``--only size,power,bench,goals`` as well, once their RTL copies and bench were
built) renewed the record at cf8b18e:

========  ===========  ==========  =========  ==========  ===========  ========
revision  synth cells  setup (ns)  hold (ns)  power (mW)  energy (nJ)  excepted
========  ===========  ==========  =========  ==========  ===========  ========
A0        114,485      +0.632      +0.093     190.84      56,320       4,888
A1        114,765      +0.635      +0.093     190.07      56,094       4,894
A2        114,435      +0.635      +0.093     190.10      56,101       4,894
B0        114,663      +0.584      +0.099     103.14      30,437       4,902
C0        114,688      +0.182      +0.068     110.88      29,452       4,908
D0        78,215       +0.126      +0.068     78.94       29,870       4,064
E0        114,874      +0.038      +0.072     112.34      29,841       4,908
========  ===========  ==========  =========  ==========  ===========  ========

The synthesized cells are now those of each revision's RTL with the flag (``rtl_synth``):
22 to 384 more than the earlier records in A0, A1, B0, D0 and E0, and 121 and 931 fewer in
C0 and A2, whose synthesis of the whole netlist moved with the small change. The earlier
records counted the RTL without the flag, from which the layouts' own netlists still come. Setup, hold
and power are sign-off's, at the slow, fast and typical corners.

CI dry run
----------

``.ci/run`` on a fresh clone of b049b04 with an empty HOME passed in 1,718 s, with E0's first
release run sharing the machine (``check_a_layout`` 1,704 s, ``check_e0_layout`` 1,399 s,
``check_e0_function`` 938 s, ``check_a_function`` 391 s, ``check_released`` 388 s). Its
layouts equal the working build's: A0 before the ECO f4928484..., after it 3be7c5d6...,
A1 c1a62409..., A2 4000c4b9..., E0 before the ECO b3f79d4c..., after it 23a86ead....

A second dry run, of 8c157f4 on another machine of the same size, alone, with an empty HOME and no
environment but PATH, passed in 1,901 s (``check_a_layout`` 1,887 s, ``check_e0_layout``
1,495 s, ``check_e0_function`` 930 s, ``check_released`` 355 s, ``check_a_function`` 354 s),
with the same final DEFs. Both runs are over the aim of 30 minutes, this one by about 100 s.

Release runs
------------

The release runs of A0, A1, A2 and E0 ran at 015ee96 in clones of that commit, each with a
build folder of its own under /var/cache that started empty at b049b04 (the clones were
moved on to 015ee96, which changes only the record and documents, so no stage's inputs
changed). Two sign-off runs side by side, and then one beside a third one's prerequisites,
took the machine's 47 GB: the kernel stopped E0's sign-off twice for want of memory (after
1,240 s and 2,621 s, each time with every check passed that had finished), so the runs were
then made one at a time, A2's last beside E0's end with its processes marked to be stopped
first.

The release runs of B0, C0 and D0 ran later at 7d972e0, which changes only documents after
015ee96, each in a clone of that commit with a build folder of its own under /var/cache that
started empty. D0's first run made the whole release target at once (``make signoff_d0
THREADS=8 SIGNOFF_FLAGS=--release``); in C0's and B0's clones the release target's
prerequisites (the layout, its checks and its routed proof) were made first, THREADS=8, and
then the whole target, which ran its project checks again before sign-off. D0's first run
was made in a clone placed where sign-off finds no locked limits to compare; it passed every
other check (30 passed, ``lock`` not applicable) and the target was made again in the same
clone moved beside the project's checkout, where ``lock`` compares them (C0's and B0's
clones were moved there before their runs). The runs were
made one at a time but for B0's start beside D0's second run (the machine kept at least
10 GB free).

C0, ``make signoff_c0 THREADS=8 SIGNOFF_FLAGS=--release`` (project checks again, then
sign-off; the last check, ``rtl``, ended at 2,174 s)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 733 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  routing      6 of 6 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  lvs          12 of 12 items passed, 1886 s
    PASS  rtl          7 of 7 items passed, 2174 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_c0: 31 passed; not applicable: rebuilt, levels, faults

D0, the same target (``make signoff_d0``), second run; ``rtl`` ended at 1,326 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       2 of 2 items passed, 656 s
    PASS  ir           2 of 2 items passed, 994 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  lvs          12 of 12 items passed, 1224 s
    PASS  rtl          7 of 7 items passed, 1326 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_d0: 31 passed; not applicable: rebuilt, levels, faults

B0, ``make signoff_b0``; ``rtl`` ended at 2,065 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 705 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  lvs          12 of 12 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  rtl          7 of 7 items passed, 2065 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_b0: 31 passed; not applicable: rebuilt, levels, faults

The goals read 16,681 lane cycles in each, 120.1 us in C0 and D0, and D0's die 4.0105e+06
um2 against its bound of 4.16e+06. The final DEFs after the ECO are those of the table at the top of this
record.

A0, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (prerequisites, then sign-off in
2,560 s)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  crossings    7 of 7 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  placement    3 of 3 items passed, 460 s
    PASS  antenna      1 of 1 items passed, 542 s
    PASS  grid         7 of 7 items passed, 828 s
    PASS  parasitics   3 of 3 items passed, 963 s
    PASS  electrical   19 of 19 items passed, 964 s
    PASS  gatesim      24 of 24 items passed, 968 s
    PASS  slack        39 of 39 items passed, 1009 s
    PASS  corners      12 of 12 items passed, 1022 s
    PASS  power        4 of 4 items passed, 1241 s
    PASS  exceptions   3 of 3 items passed, 1271 s
    PASS  constrained  19 of 19 items passed, 1272 s
    PASS  clocks       16 of 16 items passed, 1272 s
    PASS  sdc          21 of 21 items passed, 1272 s
    PASS  macros       15 of 15 items passed, 1389 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  drc          3 of 3 items passed, 1957 s
    PASS  routing      6 of 6 items passed, 2024 s
    PASS  mutants      2 of 2 items passed, 2103 s
    PASS  lvs          12 of 12 items passed, 2140 s
    PASS  rtl          7 of 7 items passed, 2370 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1, ``make signoff_a1 THREADS=8 SIGNOFF_FLAGS=--release`` after A0's in the same clone (its
prerequisites, then sign-off; the last check, ``rtl``, ended at 2,206 s)::

    PASS  frozen       7 of 7 items passed, 746 s
    PASS  rtl          7 of 7 items passed, 2206 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_a1: 31 passed; not applicable: rebuilt, levels, faults

A1's frozen check holds it to A0's layout of release 5.2 (its start database), cells,
places, layers below Metal1, pins, outline, clock tree and ports.

E0, the sign-off step of ``make signoff_e0`` (``signoff run signoff/cpm_rx_e0.toml -j 8
--release``) after its prerequisites had passed in the same clone at 015ee96 and its two
earlier sign-off steps had been stopped for want of memory, run alone (2,491 s)::

    PASS  frozen       2 of 2 items passed, 721 s
    PASS  equiv        6 of 6 items passed, 1614 s
    PASS  lvs          12 of 12 items passed, 1726 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  mutants      2 of 2 items passed, 1778 s
    PASS  rtl          7 of 7 items passed, 2465 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cpm_rx_e0: 31 passed; not applicable: rebuilt, levels, faults

The goals read 16,681 lane cycles, 120.1 us, 112.34 mW and 29,841 nJ. E0's final DEF is
23a86ead... in the release clone, as in CI's dry run and the working build.

A2, ``make signoff_a2 THREADS=8 SIGNOFF_FLAGS=--release`` in A0's clone, its prerequisites
and sign-off in 3,430 s::

    PASS  frozen       7 of 7 items passed, 784 s
    PASS  rtl          7 of 7 items passed, 1981 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_a2: 31 passed; not applicable: rebuilt, levels, faults

Hand-off views
--------------

The hand-off views were built and checked twice. First ``make release_views`` ran in the
working build at 7d972e0, whose final DEFs after the ECO are those of the table at the top
of this record. It ran again at 51da1ee (documents only after 7d972e0) in a build folder
that started empty, after every layout had been rebuilt there from the commit (below): the
views of A0, A1, A2, B0, C0, D0 and E0 were built from the layouts with the flag and each
passed its checks (``views: PASS`` of the SDC views and timing models, ``layout views:
PASS``), and the failing cases were caught (``test_check_views``: the other layout, the
helper, the two-corner fast model, the moved pin, the TopMetal2 shape and the missing views;
``test_check_views_d0`` and ``test_check_views_e0``: the other revision's views fail the pin
section), in 482 s::

    views: PASS (sdc, models of build/views_b0 against build/b0/flow/final, 14 s)
    layout views: PASS (build/views_b0, 6 s)
    test_check_views_e0: PASS, D0's views fail E0's pin section

Rebuild from an empty build folder
----------------------------------

At 51da1ee every layout was rebuilt in a build folder that started empty. The three parts
of ``released_revisions`` ran side by side, each as its own make (``make A0_PINS_READY=1
check_b0``, and likewise C0 and D0, after A0's floorplan), each with its function part
(lock, design, bench, coverage and mutants), its RTL and gate checks, its layout to GDS with
the project checks and their failing cases, the early sign-off run, the timing run and the
routed equivalence; all passed (B0 2,022 s, C0 2,073 s, D0 1,612 s). Then ``make gds``,
``make a1_gds a2_gds`` and ``make e0_gds`` rebuilt the rest. Every final DEF equals the one
that was signed off:

========  ==============  ====================
revision  finished DEF    after the ECO
========  ==============  ====================
A0        f4928484...     3be7c5d6...
A1                        c1a62409...
A2                        4000c4b9...
B0        8c141b0d...     65de908b...
C0        f1498f25...     761d0138...
D0        1371a741...     ab5ad748...
E0        b3f79d4c...     23a86ead...
========  ==============  ====================

The timing runs read the release runs' slack (B0 +0.584 and +0.099 ns at 8 ns, C0 +0.182
and +0.068 ns, D0 +0.126 and +0.068 ns at 7.2 ns), C0's for example::

    figures: period_ns=7.2 setup_slack_ns=0.18229 hold_slack_ns=0.068465

The release target ``released_revisions`` itself, which makes the same three parts one
after the other and prints the hashes, was not run as one make.

Figures of the release runs
---------------------------

========  =======  ========  ========  ==========  ===========  =================  ========
revision  verdict  setup     hold      power (mW)  energy (nJ)  IR VDD, VSS (%)    DRC, LVS
========  =======  ========  ========  ==========  ===========  =================  ========
A0        PASS     +0.632    +0.093    190.84      56,320       0.107, 0.159       clean
A1        PASS     +0.635    +0.093    190.07      56,094       0.107, 0.159       clean
A2        PASS     +0.635    +0.093    190.10      56,101       0.109, 0.160       clean
B0        PASS     +0.584    +0.099    103.14      30,437       0.093, 0.075       clean
C0        PASS     +0.182    +0.068    110.88      29,452       0.148, 0.080       clean
D0        PASS     +0.126    +0.068    78.94       29,870       0.082, 0.089       clean
E0        PASS     +0.038    +0.072    112.34      29,841       0.125, 0.095       clean
========  =======  ========  ========  ==========  ===========  =================  ========

Setup and hold are in ns, at the slow and fast corners in both modes; power and energy on
the workload at the typical corner; the static drop against the block's limit of 1%.
