r11: release 1.0, A0 and A1 with the release bars
==================================================

Both revisions were signed off with the release bars, each from a fresh clone with an empty
build folder and 8 threads, standing beside the locked limits so that the lock check compared
them, with an empty pending list: ``make signoff SIGNOFF_FLAGS=--release`` for A0 at commit
92f55ba, and ``make signoff_a1 SIGNOFF_FLAGS=--release`` for A1 at commit 98ed8f3, which
builds A0's layout first and starts A1 from it. Commit 98ed8f3 changes only the respin's
ECO script against 92f55ba, so it builds A0 exactly as 92f55ba does (the same DEF, below).

A release compares the figures with the record and refuses to write one itself, so the
record was written first, at commit d99bd91, by ``--record`` runs of the checks that give
the figures (``bench``, ``size``, ``placement``, ``routing``, ``slack``, ``exceptions``,
``constrained``, ``sdc``, ``power``, ``goals``) for each revision. That record was
committed as 92f55ba. A trial ``--release`` run of A0 at commit 02dd679, in a clone with no
locked limits beside it, had passed against the older record of r07, which shows that
the release bars add nothing else for this block.

A0
--

The rebuilt DEF is byte for byte the working layout of commit eb069c6 (SHA-256 f4928484...).
The project's checks::

    78 passed in 13.16s
    reset_xcheck: PASS
    pin_checks: PASS, 12 runs
    floorplan check passed
    spares: PASS
    clocks: PASS
    scan shift: 16 passed, 0 failed

Sign-off, 27 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  slack        39 of 39 items passed, 482 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  power        4 of 4 items passed, 669 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1275 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  rtl          7 of 7 items passed, 1567 s
    PASS  lvs          12 of 12 items passed, 1576 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1
--

The first release run of A1, in the clone of 92f55ba, failed sign-off's ``electrical`` check
on one net: ``rebuffer19936/Y`` drove 9 loads against the library's limit of 8. The ECO had
taken lane 0's ``burst_complete`` source from a net that already had eight loads, and the
spare buffer that taps it made nine. Commit 98ed8f3 makes the script pass over a found net
with eight loads and stop on any load that would join a full net (seen to stop on the old
choice). A ``--only electrical,slack`` run on the mended layout passed, and the release run
was made again from a fresh clone of 98ed8f3.

The A0 layout rebuilt in that clone is again byte for byte the working one (DEF SHA-256
f4928484...); A1's DEF has SHA-256 0b06be3c... and its GDS 513ea499.... The respin's
project checks::

    xor_front_end: PASS, 5 front-end layers equal (Activ.drawing, GatPoly.drawing,
        Cont.drawing, pSD.drawing, NWell.drawing), 79 more empty in both
    equivalence of A1's routed netlist and the A1 RTL (start state 0): EQUIVALENT,
        every point, scan_en and test_mode held at 0
    scan shift: 16 passed, 0 failed

Sign-off, 27 minutes (the make target took 37 minutes in all)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 380 s
    PASS  electrical   19 of 19 items passed, 570 s
    PASS  slack        39 of 39 items passed, 576 s
    PASS  frozen       7 of 7 items passed, 658 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  power        4 of 4 items passed, 829 s
    PASS  routing      6 of 6 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1452 s
    PASS  lvs          12 of 12 items passed, 1518 s
    PASS  drc          3 of 3 items passed, 1529 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1627 s
            note: not a full proof: 1390 of 57035 compare points rest on 20000 random cycles
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_a1: 31 passed; not applicable: rebuilt, levels, faults

The other checks (design, size, structure, crossings, placement, antenna, coverage, grid,
parasitics, corners, constrained, clocks, exceptions, sdc, macros, goals) passed as well. The
mutant draw has the same four survivors as A0's, in the A1 RTL.

Figures
-------

============================  ==============  ==============
figure                        A0              A1
============================  ==============  ==============
setup, slow, func (ns)        +0.632          +0.635
hold, fast, both modes (ns)   +0.093          +0.093
power, typical (mW)           190.8           190.1
IR drop VDD, VSS              0.107%, 0.159%  0.107%, 0.159%
cell area (um2)               2,202,351       2,202,351
wire length (um)              6.817e6         6.856e6
synthesized cells             114,392         114,381
lane cycles                   16,681          16,681
============================  ==============  ==============

What the pass leaves out is listed in the README: the kit's extra DRC rules, the random
part of the ``rtl`` check, the mutant survivors that only the pin checks catch, and A1's
start state, which awaits the terminal vendors.
