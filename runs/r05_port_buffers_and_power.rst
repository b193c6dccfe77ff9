r05: scan output buffers, macro-row gaps, power and IR drop
===========================================================

Sign-off's ``slack``, ``electrical``, ``power`` and ``ir`` checks
(``signoff run signoff/cpm_rx.toml --only slack,electrical,power,ir -j 8``) on the layout
of commit abe9112, which the outline fixed at RTL freeze reproduces exactly (same DEF).

Port buffering had left out the 16 scan outputs, which have no functional constraint, so
12 of them were driven straight from their scan-enable AND gate. The placement stage now
inserts one buffer after each AND gate. With those 16 buffers, the first global route
left one gcell edge over capacity::

    violation type: Vertical congestion
        bbox = (1108.8000, 1180.8000) - (1116.0000, 1188.0000) on Layer -
        comment: capacity:15 usage:16 congestion:1

That edge is in the 30 um gap between lane 1's two observation buffers, just below their
pin edge. The gaps of one row and of the row behind it overlap by 12 um there, and the
wires that cross from lane 1's band to lane 0's pass through them, next to the 29 cells
that the placer had put in the gap. Every gap within a row is now a placement blockage,
and the global route has no overflow.

=========================  ==========================  ==========================
figure                     before (commit 4dd795b)     after (commit abe9112)
=========================  ==========================  ==========================
ports with no buffer       12 (scan outputs)           0
global-route overflow      0                           0 (1 before the blockage)
setup, func, slow          +0.675 ns (flow)            +0.632 ns (sign-off)
hold, fast, func / shift   +0.073 ns (flow)            +0.008 / +0.008 ns (sign-off)
power, typical, workload   not measured                190.8 mW
IR drop VDD / VSS          not measured                0.11% / 0.16% (limit 3%)
=========================  ==========================  ==========================

The power splits into 145.6 mW internal, 45.2 mW switching and 0.03 mW leakage, or
106.5 mW in sequential cells, 34.8 mW in the clock network, 25.7 mW in combinational
cells and 23.7 mW in the SRAMs. The workload ran 295 us on the final netlist. Sign-off
notes that its activity comes from a run without cell delays, so glitch power is left
out. The drop is fed over the block's 48 TopMetal1 pin shapes of each net, which is where
the chip's grid joins the block. The specification's power-grid section shares the 3%
between the chip and the block and checks the strap sizes against this power.

Hold at the fast corner is thin: sign-off reads +8 ps on the write data into lane 2's
observation buffer, where the flow's own extraction read +50 ps. It passes, and is left
as it is. The project's clock check on this layout: ``clk`` insertion 1.761 to 1.956 ns at
the slow corner, with the 141 port registers at most 71 ps from the mean, and ``reg_clk``
0.345 to 0.350 ns.
