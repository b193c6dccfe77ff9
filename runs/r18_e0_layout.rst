r18: revision E0, outline and layouts
=====================================

E0 is C0 in a smaller die (specification, "Revision E0"). Its RTL was synthesized at
7.2 ns with the project's flow, the outline derived from that netlist at 72% starting
utilization, and every layout below ran from synthesis towards GDS at four threads (about
17 minutes to GDS). The layouts were run from the working tree between the commits named
below; the settings of the four attempts at 72% are kept in ``e0/attempts`` and each is
built by ``make e0_gds E0_DIR=... E0_SETTINGS=e0/attempts/NAME.tcl``.

Size and outline
----------------

The first synthesis gave 114,684 cells (3.291 mm2 with the macros), against C0's 114,809.
The floorplan stage counts the flops at their scan size::

    outline: 1999436 um2 of cells and 1540280 um2 of macros fill 72.0% of the 2723.04 x 1825.74 um core

The derivation is in the specification ("Floorplan of E0"): a 2,723.04 by 1,825.74 um core,
three bands of 161 rows, and a die of 2,746.08 by 1,848.42 um (5,075,909 um2).

First probe: C0's netlist and plan in E0's outline
--------------------------------------------------

``make e0_groute_probe`` places the design and routes it globally with the flow's layer
adjustments, congestion allowed, and gives each layer's use in the gcells in front of each
macro's pin edge (30 um beyond the halo), from the router's guides, in percent of the
layer's tracks; the adjustments keep back 40% of Metal2, 30% of Metal3 and 10% of Metal4
and Metal5. ``make e0_c0_probe`` does the same for C0's placement in C0's outline. At A0's
and B0's hot places, the highest use by layer (Metal2, Metal3, Metal4, Metal5):

=============================  ==================  ==================
mouth                          C0, C0's outline    E0's outline
=============================  ==================  ==================
lane 2 observation buffer 0    60, 76, 67, 93      60, 76, 67, 82
lane 2 observation buffer 1    67, 82, 67, 82      80, 93, 53, 88
lane 1 metric store            53, 70, 53, 76      60, 82, 60, 88
lane 1 ``llr_oi`` store        60, 70, 47, 64      60, 64, 47, 58
=============================  ==================  ==================

Over the whole core the router's demand rose from 20.6, 24.9, 25.6 and 20.4% of Metal2 to
Metal5 in C0 to 25.1, 33.2, 30.8 and 25.7% in E0. The probe left one gcell edge one Metal3
track over its adjusted capacity, in front of lane 0's observation row, and named the
tightest area at the west end of lane 2's observation row (113% of what detailed routing
can fill). Placed slack with ideal clocks was -0.14 ns, as in C0.

The unit picture of that placement showed what the plan did not hold: all three decision
registers in lane 0's and lane 1's bands, lane 2's up to 775 um north of its band, lane 0's
and lane 2's lane control up to 537 and 276 um from theirs, and the decoded-output
registers up to 1,321 um from their pins (C0's placement: 1,321 um too). 2,534 of 18,369
named lane cells lay outside their bands (C0: 2,061).

Attempts at 72%
---------------

Four plans were laid out in full in the 72% outline. The route stage stops when the global
route after the tree leaves any gcell over the adjusted capacity; every one did, by one or
two tracks, each with free tracks behind the adjustments:

=================================  =========  =========  ===================================
plan (``e0/attempts``)             placed     setup at   global route after the tree
                                   WNS        the tree
=================================  =========  =========  ===================================
1, C0's plan (``c0_plan``)         -0.14 ns   +0.242 ns  1 over, Metal2, in the gap between
                                                         lane 1's metric and ``llr_io``
                                                         stores at (1,865, 814)
2, lane bands, edge flops,         -1.47 ns   +0.146 ns  2 over, Metal3: at lane 1's
mouths (``bands_72``)                                    decision register box under lane
                                                         0's ``llr_io`` (2,282, 1,195), and
                                                         at lane 0's obs1 mouth (1,152,
                                                         1,699)
3, as 2, boxes at 0.45 kept 20 um  -0.33 ns   +0.071 ns  6 over, Metal3, at the east ends
from the bands' edges, mouths                            of lane 1's and lane 0's LLR rows
15 um at 40% (``loose_boxes_72``)
4, as 2, placement driven by       -0.16 ns   -0.095 ns  2 over, Metal3, at the east ends
routability (``routability_72``)                         of lane 0's LLR row and the top of
                                                         lane 1's band
=================================  =========  =========  ===================================

Every crowded place is one where wires turn round the end of a macro row or leave a row's
pin edge next to the east strip, which at 72% is 443 um wide against C0's 592 um and holds
the decision registers, the outer SISOs, lane 1's inner SISO, the output unit and the
decoded-output registers. Earlier placement trials with padding on the logic of the
recursions and the filters' products, together with whole-band regions and placement for
routability, stopped the placer (GPL-0303, DPL-0036) or displaced cells by up to 523 um
(placed WNS -4.65 ns); padding was not carried on. As the plan's rule asks (design review
E3), the start stepped down by whole rows to the lowest figure within the die bound: three
bands of 163 rows and a core 2,771.52 um wide, 69.88% (``make e0_outline_check``)::

    derived outline: 1999436 um2 of cells with 2% spares and 1540280 um2 of macros fill 69.88% of the core

Layouts at 69.88%
-----------------

The kept plan is E0's settings at commit 73e5dc4: the lane band boxes, the edge flops,
the mouths, the west ends of the observation rows and the ECO stage's power recovery. Its
way there, each row one layout at 69.88% from synthesis:

=====================================  ==========  ======================================
change                                 setup at    result
                                       the tree
=====================================  ==========  ======================================
attempt 2's plan, edge flops released  +0.133 ns   routed, 0 overflow, 0 violations;
after placement                                    sign-off slack +0.045 / +0.102 ns, but
                                                   timing repair moved decoded-output
                                                   registers up to 171 um from their pins
edge flops kept fixed                  +0.166 ns   1 gcell over, Metal3, at the west end
                                                   of lane 2's observation row (302, 490)
released but kept from repair          +0.117 ns   2 over: the same place, and the east
                                                   end of lane 2's LLR row (2,282, 230)
fixed, 40 um at 50% west of the first  +0.098 ns   2 over at the west end of lane 1's
observation buffer of each row                     observation row
fixed, 60 um at 60% there (kept)       +0.184 ns   routed, 0 overflow, 0 violations; the
                                                   same final DEF from two builds
                                                   (``bae642fd...``)
=====================================  ==========  ======================================

In the kept layout the spare groups at the recursions and decision registers stand 78 to
145 um from their flops, over the limit of 60 um (``make e0_spare_check``), because the
SISO control boxes and the decision register boxes that hold those flops keep other cells
out. Five further layouts let each such group join the region that holds its point: with
the groups in reach, each stopped before detailed routing (one or two Metal3 tracks over at
the west or east ends of the rows, or global-route setup of -0.313 ns where lane 0's
``llr_io`` lost its clock lead), or legalization ran 369 to 945 sites short where more
partial blockages were added. The spare reach is left open.

The routed layout ``bae642fd...`` drew 115.13 mW on the workload in sign-off's power run,
over the specification's 115 mW, with 30,582 nJ against 30,500 nJ. By
unit (``scripts/power_table.py``) it drew 2.1 mW more than C0 in the inner SISOs, 0.7 mW more
in the decision registers and 0.4 mW more in lane control. The ECO stage then recovered
power on the routed database: with 0.1 ns of setup slack kept (commit 691f31e) it resized
2,127 cells and the workload drew 115.003 mW; keeping 0.05 ns (commit 73e5dc4) it resized 1,802 cells (1,693
down) and the workload drew 114.993 mW. ECO setup +0.071 ns, hold +0.094 ns, 0 router violations.

Kept layout
-----------

The kept layout (final DEF ``8b7fffb0...``) was signed off in a recording run of the
working build with the checks that give the main figures (``signoff run ... --only
size,bench,exceptions,constrained,slack,power,routing,placement,ir,goals --record``), whose
figures are in runs/signoff.csv::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  goals        4 of 5 items passed
            fail workload_energy_nj: 30546 (at most 30500)

Figures: setup +0.072 ns and hold +0.112 ns in both modes, 114.99 mW (82.95 internal,
32.01 switching, 0.03 leakage; 17.03 in the clock network by sign-off's count), a workload of
265,633 ns, 30,546 nJ, 16,681 lane cycles (120.1 us), 114,669 synthesized cells, a
5,122,933 um2 core 73.5% full as placed (2,224,409 um2 of cells and the macros), 7.90 m of
wire, 0 router violations, and a static drop of 0.098% on VDD and 0.099% on VSS. The
energy stays over its bound after three attempts and is listed in ``signoff/pending``.

==============================  ===============  ===============
figure                          C0 (run r15)     E0
==============================  ===============  ===============
core                            2,941.92 x       2,771.52 x
                                1,961.82 um      1,848.42 um
die                             5,883,963 um2    5,228,901 um2
utilization at the start        61.97%           69.88%
as placed (cells and macros)    65.2%            73.5%
cells' fill of the free core    52.6%            62.1%
tree buffers, clock wire        3,155, 382 mm    3,142, 370 mm
``clk`` mean insertion, slow    2.414 ns         2.651 ns
hold cells                      1,655            1,896
setup, hold (sign-off)          +0.182, +0.068   +0.072, +0.112
power, energy                   110.9 mW,        114.99 mW,
                                29,451 nJ        30,546 nJ
==============================  ===============  ===============

Layer adjustments are C0's (Metal2 0.4, Metal3 0.30, Metal4 0.1, Metal5 0.1): no routing
resource was given up beyond them and none taken back. At the kept layout's global route
after the tree the router's demand came to 26.5, 35.3, 31.1 and 28.1% of Metal2 to Metal5,
with no gcell over the adjusted capacity.

The lane bands: 663 of 18,369 named lane cells lie outside their own band (C0: 2,061; D0:
493 of 12,246), every recursion and decision register inside it, and no other lane register
more than 250 um out (``make e0_lane_bands``). The edge flops stand at most 78 um from their
pins. Routed equivalence with every point proved, scan held off (``make
equivalence_routed_e0``); outline, floorplan, clock (with the SRAM schedule), scan-shift,
lane band and edge flop checks pass with their failing cases; the spare check fails as
described above.
