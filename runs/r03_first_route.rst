r03: first routed layout
========================

``make gds`` at commit d362f96 (spare tie cells renamed in the commit after), 8 threads,
from the placed database: spares, clock tree, setup and hold repair, global route,
antenna repair, detailed route, ECO stage, fill and GDS. The stages after placement took
about three minutes together.

The first global route with the layer adjustments from the tool notes (Metal2 0.65,
Metal3 0.5, 0.15 above) left about 45 gcell edges over capacity at the mouths of lane 2's
observation buffers and lane 1's metric store, each with free tracks on the next layer.
With 0.4, 0.35 and 0.1 the route had no overflow, and the route stage now stops on any.

=========================================  ==========  ============
figure                                     stage       value
=========================================  ==========  ============
setup WNS, slow corner, 5% OCV             tree built  -0.464 ns
hold WNS, fast corner                      tree built  -0.579 ns
setup WNS                                  after tree  +0.554 ns
hold WNS                                   after tree  +0.100 ns
setup WNS                                  global rt.  +0.574 ns
hold WNS                                   global rt.  -0.035 ns
hold WNS, repaired                         global rt.  +0.101 ns
setup WNS, extracted                       ECO stage   +0.585 ns
hold WNS, extracted                        ECO stage   +0.035 ns
global-route overflow                                  0
router violations, antenna violations                  0, 0
utilization                                final       65%
=========================================  ==========  ============

The ``clk`` tree has 1.95 to 2.14 ns of insertion delay and 195 ps of skew, ``reg_clk``
0.35 ns and 5 ps. Repair after the tree added 1,857 buffers for setup and 1,051 for hold.
Where the hold buffers went was not analysed. The ECO stage found timing met and the route clean and changed nothing.

A run of sign-off's slack and electrical checks on the layout before output port
buffers were added (same flow otherwise) passed all 39 slack items (setup +0.657 ns,
hold +0.025 ns) and failed ``port_buffers``: 91 outputs were driven straight from their
registers::

    FAIL  electrical   18 of 19 items passed, 704 s
            fail port_buffers: 91 ports meet logic with no buffer or pad between: dec_data[0], ...
    PASS  slack        39 of 39 items passed, 706 s

The placement stage now buffers every output port. The first whole sign-off run on the
layout after that change then stopped in its netlist checks, because a spare tie cell
and its net shared a name (``spare_acs_lane0_high``), which the netlist reader refuses.
The tie cells now carry a ``_tie`` suffix.

Not yet run on this layout: the clock and port-register skew script and the hand-off
views.
