r12: respin A2 and release 1.1
==============================

A2 starts the outer SISO's forward recursion with 32 on state 0 (specification, "Respin
A2"). Before any layout work the model compared the three revisions on 73,400 bursts each
(``python3 -m model.gain``, 2,487 s on seven processes, the table in "Residual errors"):
A2 leaves 38% and 46% of A1's bit errors in bursts of 16 and 32 symbols at 8 dB, and 67% and
14% in bursts of 64 and 128 symbols at 6 dB, so the layout work went ahead. At 64 symbols and
more at 8 and 12 dB the residual errors are too rare to separate the revisions, and that
stays listed in the README.

The ECO
-------

``make a2 a2_gds`` runs ``eco/a2_eco.tcl`` on a copy of A1's ``final.odb``, routes the changed
nets with every other wire held (``eco/route_changed.tcl``), splices them into A1's DEF and
writes A2's database, DEF, netlists, SPEF and GDS (``eco/finish_changed.tcl``). It takes
about two minutes on 4 threads. In each lane a spare ``a21o`` of the grid group nearest
``u_outer.state_metric[0][5]`` takes the register's old data net, the ``start`` flag and a net
of the forward direction, and its output becomes the register's data::

    a2: lane 0 gen_lane\[0\].u_lane.u_outer.state_metric\[0\]\[5\]$_DFFE_PP_ at (2548.1, 1589.5), spare group spare_grid_106 at 35.3 um
    a2: lane 0 not backward[3] is not net14000 (8 nets qualify)
    a2: a2_lane0_start_metric_a1 buffered by spare_grid_102_23_buf_2
    a2: lane 1 ... spare group spare_grid_42 at 61.3 um
    a2: lane 1 not backward[3] is net6373 (7 nets qualify)
    a2: lane 2 ... spare group spare_grid_4 at 78.6 um
    a2: lane 2 not backward[3] is net7444 (7 nets qualify)
    a2: 26 nets changed, 10 cells rewired

In lane 0 the nearest net of the direction is a buffered copy of ``stage_backward[3]``, so a
spare ``inv_1`` of the same group turns it. Each lane's ``start`` register lies about 1 mm
west of the recursion register, so it drives the gate through a spare ``buf_2`` beside it.

=========================  =============================================================
item                       count (three lanes)
=========================  =============================================================
nets changed               26 (7 new, 19 of A1 with new or fewer pins, 10 of them ties)
cells rewired              10: 3 ``state_metric[0][5]`` registers, 3 ``a21o``, 3 ``buf_2``,
                           1 ``inv_1``; none added, removed, moved or resized
spare cells taken          7, of 3,439 that A1 left (``make spare_usage``)
router, ECO nets           0 violations, 0 antenna violations
router's check, layout     0 markers
=========================  =============================================================

A0 and A1 carry no metal fill, so there is no fill to redo. No antenna diode was added.

The new gate sits inside the outer add-compare-select loop of one bit a lane. Timing of its
endpoint in the routed layout (flow timing, layout SDC, extracted parasitics):

======  ======================  ======================  ====================
lane    setup, slow, A1 (ns)    setup, slow, A2 (ns)    hold, fast, A2 (ns)
======  ======================  ======================  ====================
0       1.816                   1.545                   0.474
1       2.083                   1.719                   0.516
2       1.686                   1.420                   0.396
======  ======================  ======================  ====================

The ``start`` path through the spare buffer and the gate keeps 5.5 ns of setup slack. The
block's worst slacks stay those of A1, +0.635 ns setup and +0.093 ns hold.

Checks of the ECO
-----------------

``make equivalence_routed_a2`` proves A2's routed netlist equal to the A2 RTL at every point
with ``scan_en`` and ``test_mode`` held at 0 (15 s). As a failing case, A1's routed netlist
against the A2 RTL ends NOT-EQUIVALENT at the first difference, the write data of lane 0's
metric store (bit 5 of the start vector). ``make xor_front_end_a2`` finds the five drawn
front-end layers equal to A0's and 79 empty in both; ``make test_xor_front_end_a2`` fails
on a copy with one GatPoly shape moved by 0.1 um. A first sign-off run of the layout checks
(``frozen``, ``equiv``, ``antenna``, ``slack``, ``electrical``) passed on the working layout.

Testbench
---------

The run ``a2`` and its failing cases are described in the specification ("Verification of
A2"). The independent reading of A2's part of the plan (design review, T1 to T4) found that
an offset of 48 or 64 gives the same words as 32 on every burst, so ``make a2_start_check``
was added: it requires the start vector at the outer SISOs' metric store ports, 152 forward
passes in the run, and fails on an offset of 64 that the bench alone passes. Sign-off's
function checks on A2's RTL::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 59 s
    PASS  mutants      2 of 2 items passed, 197 s

The mutant draw has A0's four survivors in A2's RTL. The first design check had failed on
thirteen bench runs against a limit of twelve; the run ``a2`` now runs A1's run first.

Release
-------

A2 was signed off with the release bars from a fresh clone of commit e43bbbe with an empty
build folder and 8 threads, beside the locked limits, with an empty pending list:
``make signoff_a2 THREADS=8 SIGNOFF_FLAGS=--release``, 2,987 s in all. The target builds A0
with the flow, A1 with its ECO and A2 with its own, runs the project's checks of A2 and
then sign-off. Sign-off's record of A2 had been written first, at commit d0192b5, by a
``--record`` run of the checks that give the figures on the working layout, as in r11.

The layouts of the clone against release 1.0's (``sha256sum``; GDS by
``make same_gds``, which zeroes the stream's time stamps before hashing):

========  ==============================  ================================================
layout    DEF SHA-256                     GDS
========  ==============================  ================================================
A0        f4928484..., as release 1.0     equal to release 1.0's but for time stamps
A1        0b06be3c..., as release 1.0     equal but for time stamps to a stream of the
                                          same DEF in the working build
A2        34b1d206...                     equal but for time stamps to the working build's
========  ==============================  ================================================

Every stream-out writes its own time stamps into the library and structure headers, so no
rebuilt GDS is byte for byte the released one. Release 1.0's A1 stream itself had been
overwritten in the working build before this comparison, so A1's GDS was compared with a
stream of the same DEF. The project's checks of A2::

    xor_front_end: PASS, 5 front-end layers equal (Activ.drawing, GatPoly.drawing,
        Cont.drawing, pSD.drawing, NWell.drawing), in 50 s
    test_xor_front_end_a2: PASS, the moved GatPoly shape is caught
    equivalence of A2's routed netlist and the A2 RTL: EQUIVALENT (exit 0), scan_en and
        test_mode held at 0
    spare_usage: PASS (7 taken by A2, 3,432 left)
    clocks: PASS (port registers 44 ps from the mean at slow, 29 ps at fast)
    START PASS (65, 26 and 61 forward passes started with 0000000000000020)
    test_a2_start_check: PASS, the offset of 64 is caught, and the bench alone passes it
    test_a2_bench: PASS, the a2 run fails on offset_16 offset_backward
        offset_first_iteration offset_other_state offset_previous_direction
    scan shift: 16 passed, 0 failed

Sign-off, 28 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  frozen       7 of 7 items passed, 591 s
    PASS  electrical   19 of 19 items passed, 657 s
    PASS  slack        39 of 39 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  power        4 of 4 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1360 s
    PASS  mutants      2 of 2 items passed, 1625 s
    PASS  lvs          12 of 12 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 1649 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1698 s
            note: not a full proof: 1393 of 57035 compare points rest on 20000 random cycles
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cpm_rx_a2: 31 passed; not applicable: rebuilt, levels, faults

The other checks (design, size, structure, crossings, placement, antenna, coverage, grid,
parasitics, corners, macros, exceptions, clocks, constrained, sdc, goals) passed as well.

After this run, commit 36826c0 moved the XOR's failing cases on A0's stream
(``test_xor_front_end``) and A2's XOR out of ``make check`` into ``signoff_a2``, because a
CI dry run with A2's checks took 1,953 s. They passed in that dry run, of commit 412c23c.
The dry run of 36826c0 passed in 1,530 s.

The A2 RTL synthesizes to 115,366 cells, 985 more than A1's. That netlist serves only as
the reference of sign-off's ``equiv`` and ``size`` checks, since A2's layout is A1's with
spare cells.

Hand-off views
--------------

In the same clone, ``make a1_gds release_views`` wrote the views of A0, A1 and A2 and ran
their checks (integration notes, "Hand-off views")::

    revision  SDC views against the constraints   models against flat timing   LEF and GDS
    A0        0.000 ps in all 6 mode and corner   2.954 / 3.741 / 1.404 ps     PASS
    A1        0.000 ps                            2.960 / 3.741 / 1.404 ps     PASS
    A2        0.000 ps                            2.961 / 3.741 / 1.404 ps     PASS
    test_check_views: PASS, the other layout, the helper, the two-corner fast model,
        the moved pin, the TopMetal2 shape and the missing views are caught

The model figures are the largest differences at the slow, typical and fast corners over
196 ports (66 setup, 66 hold and 184 clock-to-output arcs a corner). The failing case of
A0's SDC views read on A1's layout differs by up to 7 ps in mode ``func`` and 52 ps in
mode ``shift``, besides naming the other DEF. The whole target took 306 s. A0's LEF, Liberty, netlist and
SDC views are byte for byte those written in the working build; its SPEF differ only in
their ``*DATE`` line and its GDS only in the stream's time stamps.

Figures
-------

============================  ==============  ==============  ==============
figure                        A0 (r11)        A1 (r11)        A2
============================  ==============  ==============  ==============
setup, slow, func (ns)        +0.632          +0.635          +0.635
hold, fast, both modes (ns)   +0.093          +0.093          +0.093
power, typical (mW)           190.8           190.1           190.1
IR drop VDD, VSS              0.107%, 0.159%  0.107%, 0.159%  0.109%, 0.160%
cell area (um2)               2,202,351       2,202,351       2,202,351
wire length (um)              6.817e6         6.856e6         6.860e6
synthesized cells             114,392         114,381         115,366
lane cycles                   16,681          16,681          16,681
spare cells used              0               86              93
============================  ==============  ==============  ==============

What the pass leaves out is listed in the README: the kit's extra DRC rules, the random
part of the ``rtl`` check, the mutant survivors, A2's gain at long bursts, which the model
cannot separate from A1's, and A1's start state, which awaits the terminal vendors.
