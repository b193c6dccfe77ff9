r09: respin A1 as a metal-only ECO on A0's routed database
===========================================================

``make a1 a1_gds`` runs ``eco/a1_eco.tcl`` on a copy of A0's ``final.odb`` (the layout of the
flow at commit eb069c6, with its ECO hold repair), routes the changed nets with every other wire
held (``eco/a1_route.tcl``), splices their wiring into A0's DEF (``eco/splice_nets.py``) and
writes A1's database, DEF, netlists, parasitics and GDS into ``build/a1`` (``eco/a1_finish.tcl``,
``flow/gds.py``). The setting is ``A1_START_STATE`` of the RTL patch, delivered as 0. The whole
run takes under two minutes on 4 threads.

What the script changes
-----------------------

Change 1. In each lane the ``B1`` input of ``u_inner.u_offset_bit_s<state>`` moves from
``u_offset_tie`` to ``u_inner.forward_start``. The slot of a state at step 0 is the state itself
for either start parity, so only the start state picks the cell. The ``forward_start`` register
lies about 420 um from the offset cells, so it drives them through a spare ``buf_2`` of the grid
group beside it.

Change 2. The spare group ``spare_decision_lane<L>`` beside each decision register builds the flag
in its first spare flop, and the lane's ``final_shift_seen`` register in its second. A0's
synthesis had left that register out because nothing read it, so ``first_shift`` is rebuilt from
it. The seen flop takes the lane reset from the nearest reset register, and the flag keeps its
tie-high reset, as the RTL has it. The sources (``final_iteration``, ``pass == OuterBackward``,
``burst_complete`` and ``iteration_count[3:1]``) are found as existing nets by their function
over the named registers, since synthesis built them differently in each lane. Sources more than
250 um from the group are taken through a spare buffer beside their driver, so that the long
wire does not load A0's own paths. The tie-low ``u_changed_tie`` keeps its place and loses its
one load to the flag.

=========================  =====================================================
item                       count (three lanes)
=========================  =====================================================
nets changed               174 (80 new, 94 of A0 with new or fewer pins)
cells rewired              92, none added, removed, moved or resized
decision group cells       44 gates (nor2, nand2, inv, xor2, a21o, a21oi, o21ai) and 6 flops
spare buffers              36 ``buf_2`` and ``buf_4``, 33 of them from grid groups
A0 cells with a moved pin  3 ``a21o`` offset cells, 3 descriptor flag gates
spare outputs passed over  90 of about 3,500, shut in by A0's Metal2 and Via1
=========================  =====================================================

``build/a1_eco/changed_nets.txt`` and ``changed_cells.txt`` list them. Spares whose output pin lies
under A0's wires on every Metal2 track are passed over, because the router finds no access point
to them while the other wires are held. A first run without that rule stopped on three such pins
(DRT-0073).

Checks
------

=========================================  ===================  ===================
check                                      A0                   A1
=========================================  ===================  ===================
components, places and orientations        635,638              635,638, none differ
nets whose DEF entry differs               (start)              174, exactly the listed ones
special nets (supply grid)                 (start)              identical
router, ECO nets                           (start)              0 violations, 0 antennas
router's check, whole layout               (start)              0 markers
setup, slow, flow timing (layout SDC)      +0.632 ns            +0.635 ns
hold, fast, flow timing (layout SDC)       +0.093 ns            +0.093 ns
front-end XOR (``make xor_front_end``)     (start)              5 layers equal
=========================================  ===================  ===================

``signoff run signoff/cpm_rx_a1.toml --only frozen,placement,macros,grid,antenna,routing``::

    PASS  placement    3 of 3 items passed, 79 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  macros       15 of 15 items passed, 258 s
    PASS  frozen       7 of 7 items passed, 269 s
    PASS  routing      6 of 6 items passed, 625 s

with cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 174 and
router_violations 0.

Sign-off's ``slack`` on A1 passes 39 of 39 items. A0's figures are those of its flow timing, since
sign-off last timed A0 before the flow's ECO hold repair.

=================================  ==========  ==========
worst slack (sign-off, A1)         func        shift
=================================  ==========  ==========
setup, slow corner                 +0.635 ns   +2.459 ns
setup, fast corner                 +1.961 ns   +6.007 ns
hold, slow corner                  +0.315 ns   +0.315 ns
hold, fast corner                  +0.093 ns   +0.093 ns
=================================  ==========  ==========

``make equivalence_routed_a1`` proves A1's routed netlist equal to the patched RTL with scan held
off, in 14 s (the checker's verdict is among the log excerpts of ``tools/README.rst``).

Start state 5 (``make equivalence_routed_a1 A1_START_STATE=5 A1_ECO_DIR=build/a1_eco/state5
A1_LAYOUT_DIR=build/a1_eco/state5/a1``) moves only the offset cell (``u_offset_bit_s5``). Its layout
has the same 635,638 components at the same places, 174 changed nets, a clean route and the same
flow slack, and it is proved equal to the RTL copy for state 5. As the failing case, the state 5
netlist against the state 0 RTL is not equal, with its first difference at the metric store's
write data ``gen_lane[0].u_lane.u_metric.u_macro.A_DIN[45]``, which is bit 5 of slot 5.

Later runs
----------

Sign-off later timed A0 after its ECO hold repair as well (run record r10): +0.632 ns setup and
+0.093 ns hold, so A1 moves setup by +3 ps and hold by nothing. ``make a1_synth`` now builds
``files.synth``, and sign-off's ``equiv`` and ``rtl`` pass on A1. For start state 5, built in a
scratch checkout with ``make a1_rtl a1_tb a1_synth a1_gds A1_START_STATE=5``, sign-off's
``frozen``, ``placement``, ``routing``, ``antenna``, ``equiv`` and ``rtl`` all pass::

    PASS  placement    3 of 3 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  frozen       7 of 7 items passed, 285 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 1379 s

and ``make equivalence_routed_a1 A1_START_STATE=5`` proves it equal to its own RTL copy. The
delivered A1's whole sign-off runs are recorded in run record r11.

A0 carries no metal fill, only filler cells, which stay as placed, so the ECO has no fill to
redo. No antenna diode was added: the changed nets pass the antenna rules as routed.
