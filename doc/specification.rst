cpm_rx specification
====================

``cpm_rx`` is the iterative receiver of the return-link demodulator. It takes bursts of
quaternary partial-response CPM (modulation index 1/4, two samples per symbol, 1 to 512
symbols) from the burst front end, already corrected for timing, frequency and phase, and
hands each burst to one of ``LANES`` decoding lanes. A lane filters the burst against the
two principal Laurent pulses, then alternates a reduced-state inner SISO on the CPM trellis
with an outer SISO on a rate-1/2 convolutional code. The two exchange extrinsic LLR pairs
through a symbol-pair permutation for a programmed number of iterations. The decoded bits
leave in burst order as 32-bit words with a 24-bit descriptor.

The block is implemented flat in IHP SG13G2 at 125 MHz. What is seen at the ports and the
registers is specified in the interface description. This document
gives the algorithm bit for bit, the structure of a lane, the decode schedule and the
physical plan. The Python reference model in ``model/`` follows it exactly.

Sizes
-----

============================  ===========================================================
item                          value
============================  ===========================================================
lanes (``LANES``)             3
symbols per burst (N)         1 to 512
samples                       10-bit signed I and Q, two per symbol, one a transfer
filter                        two real pulses, eight 8-bit signed taps each
observations                  8-bit I and Q per pulse, 32 bits a symbol, two a word
inner trellis                 8 states, 4 branches a state, one step a symbol
outer code                    8 states, rate 1/2, generators 15 and 17 (octal, least
                              significant bit on the current input)
state metrics                 8 bits, modulo 256, eight a step (64 bits)
extrinsic LLRs                8 bits signed, one pair a symbol (16 bits)
iterations (I)                1 to 15, rated at 8
permutation                   f1*i + f2*i*i mod 512, pruned to N
macros per lane               one 512x64, two 256x64, two 512x16 two-port
cells                         about 115,000 synthesized (114,407, of which 17,085 flops),
                              about 37,000 a lane
============================  ===========================================================

Notation
--------

All arithmetic is on integers. ``sat(x, c)`` clips ``x`` to ``[-c, c]``. ``>>>`` is an
arithmetic right shift (floor). ``mod8``, ``mod256`` give the non-negative remainder.
``sdiff8(a, b)`` is ``(a - b) mod 256`` read as a signed 8-bit number. LLRs follow
``L = log P(b=1) - log P(b=0)``, so a positive LLR favours a one. Metrics are
correlations, so larger is better and every recursion takes a maximum.

Signal model
------------

Symbols ``a[n]`` take the values -3, -1, +1, +3 and carry two bits ``(b1, b0)`` in Gray
order:

=====  =====  ======
 b1     b0     a
=====  =====  ======
 0      0      -3
 0      1      -1
 1      1      +1
 1      0      +3
=====  =====  ======

So ``b1`` is the sign bit (1 for a positive symbol) and ``b0`` is 1 for a symbol of
magnitude one. The phase is counted in steps of pi/4. The accumulated phase after symbol
``n`` is ``PHI[n] = mod8(PHI[n-1] + a[n])``. Every symbol moves the phase by an odd
number of steps, so the parity of ``PHI`` alternates. The parity of ``PHI[-1]``, the phase
before the first symbol, is the burst's start parity ``SP`` (configuration bit, see the
interface description). The modulator's state at the end of the preamble decides it.

The receiver uses the two principal components of the Laurent decomposition, written
here as the pseudo-symbols

    ``B0[n] = exp(j*pi/4 * K0[n])`` with ``K0[n] = PHI[n]``

    ``B1[n] = exp(j*pi/4 * K1[n])`` with ``K1[n] = mod8(PHI[n] - 2*s[n])``

where ``s[n]`` is +1 if ``a[n]`` is positive and -1 otherwise. The quaternary signal is
the product of a binary CPM of index 1/4 carrying the low digit of each symbol and one of
index 1/2 carrying its sign, and ``B1`` is the cross term of the first one's principal
component with the second one's, one symbol late. The received baseband signal is close
to ``sum_n B0[n] h0(t - nT) + B1[n] h1(t - nT)``. The two real pulses span four symbols
(eight samples). Sample ``m`` of a burst lies ``(m/2 + 1) T`` after the start of symbol
0's frequency pulse, so that a symbol's two samples sit at the centre of its pulse. The
test inputs fit ``h0`` and ``h1`` to the modulator's true signal by least squares, and
load their quantized samples as the taps (see "Test inputs").

Laurent filter
--------------

A burst of ``N`` symbols has ``2N`` samples ``r[m] = (ri[m], rq[m])``, ``m = 0 .. 2N-1``.
Samples outside the burst are zero. For each symbol ``n`` and pulse ``p`` the filter
forms the correlation with the pulse's taps ``h[p][0..7]`` (8-bit signed)::

    acc_i[p][n] = sum_{j=0..7} h[p][j] * ri[2n + j]
    acc_q[p][n] = sum_{j=0..7} h[p][j] * rq[2n + j]

``acc`` needs 21 bits. The result is rounded and saturated to the observation

    ``x = sat((acc + R) >>> SH, 127)`` with ``R = 2^(SH-1)`` for ``SH > 0`` and ``R = 0``
    for ``SH = 0``

where ``SH`` (0 to 15) is the burst's observation shift. A symbol's observation is the
32-bit field ``{x1q, x1i, x0q, x0i}`` (``x0i`` in bits 7:0). Observation word ``w``
holds symbol ``2w`` in bits 31:0 and symbol ``2w+1`` in bits 63:32. For odd ``N`` the
upper half of the last word is zero.

Branch metric projection
------------------------

The correlation of an observation ``x = (xi, xq)`` with ``exp(j*pi/4*k)`` is
``P(x, k) = xi*cos(pi*k/4) + xq*sin(pi*k/4)``, computed as

=====  =============================
 k      P(x, k)
=====  =============================
 0      xi
 1      ((xi + xq) * 181) >>> 8
 2      xq
 3      ((xq - xi) * 181) >>> 8
 4      -xi
 5      ((-xi - xq) * 181) >>> 8
 6      -xq
 7      ((xi - xq) * 181) >>> 8
=====  =============================

181/256 stands for 1/sqrt(2). ``P`` lies in -180 to 179.

Inner trellis
-------------

A trellis of the eight phase values would split into two classes that swap every step
and never meet. The inner trellis therefore uses only the four phases of the right parity
at each step, and the sign of the previous symbol.

The state entering step ``n`` is ``S = 2*p + v`` (``p`` in 0..3, ``v`` in 0..1), with

- parity ``q[n] = SP xor (n mod 2)``, so that ``PHI[n-1] = 2*p + q[n]``,
- ``v`` = 1 if ``a[n-1]`` was positive.

A branch is a state and a symbol ``a`` (bits ``b1``, ``b0``). It leads to

    ``p' = mod4(p + (a + 2*q[n] - 1) / 2)``, ``v' = b1``, ``S' = 2*p' + v'``

with pseudo-symbol phases

    ``K0 = mod8(2*p + q[n] + a)``, ``K1 = mod8(K0 - 4*b1 + 2)``.

With the two principal pulses alone, ``v`` enters no branch metric: each pair of states
that differ only in ``v`` holds the best paths into one phase that end in a negative and
in a positive symbol. The eight-state trellis therefore gives exactly the outputs of the
four-phase trellis. It is kept at eight states because the plan fixes the state count
and the start offset of A1 names one of the eight.

The trellis is connected. With ``q = 0`` the four symbols move ``p`` by -2, -1, 0, +1, and
with ``q = 1`` by -1, 0, +1, +2, so each step reaches every ``p'``. ``v'`` is the sign of
the symbol, and each sign leaves two offsets. Over two steps, ``p`` moves by one offset of
each parity, and the four sums cover all four values for either sign of the second
symbol. Every state therefore reaches every state in exactly two steps (depth D = 2), for
both start parities.

Outer code
----------

The outer encoder is the feed-forward rate-1/2 code with generators 15 and 17 (octal,
least significant bit on the current input), started in state zero and not terminated. Its state entering step ``k`` is
``T = 4*u[k-1] + 2*u[k-2] + u[k-3]``. Information bit ``u = u[k]`` gives

    ``c1 = u xor u[k-2] xor u[k-3]``, ``c2 = u xor u[k-1] xor u[k-2] xor u[k-3]``,
    ``T' = 4*u + (T >> 1)``.

The code bits of step ``k`` become the symbol bits ``b1 = c1``, ``b0 = c2`` of the
symbol at channel position ``pi(k)``. Any state reaches any state in three steps (D = 3).

Permutation
-----------

The permutation is the quadratic polynomial ``f(i) = mod512(f1*i + f2*i*i)`` on 512
positions. It is a permutation of 0..511 for every odd ``f1`` and even ``f2``, and the
register file forces bit 0 of ``f1`` to one and bit 0 of ``f2`` to zero, so no setting is
illegal. For a burst of ``N`` symbols the raw index ``i`` runs over 0..511 and every ``i``
with ``f(i) >= N`` is skipped. The remaining ``i`` in increasing order, numbered
``k = 0 .. N-1``, define ``pi(k) = f(i_k)``, a permutation of 0..N-1 for every ``N``
and every setting. A subsequence of a permutation of 0..511 whose values are exactly the
values below ``N`` is a bijection onto 0..N-1.

``perm_addr`` evaluates ``f`` by recurrence, one raw index a cycle, with no multiplier:

    ``f(i+1) = f(i) + g(i)``, ``g(i+1) = g(i) + 2*f2``, ``f(0) = 0``, ``g(0) = f1 + f2``

and backward from ``f(511) = mod512(f2 - f1)``, ``g(510) = mod512(f1 - 3*f2)``:

    ``f(i-1) = f(i) - g(i-1)``, ``g(i-2) = g(i-1) - 2*f2``

all modulo 512.

Branch metrics and the metric-spread bound
------------------------------------------

Metrics are kept modulo 256. A maximum of two metrics is taken as ``a`` if
``sdiff8(a, b) >= 0`` and ``b`` otherwise, which is the true maximum as long as the two
true values differ by less than 128. The branch metric inputs are clipped so that this
holds for every comparison of both SISOs, at every start (A0's equal metrics, A1's inner
start offset of 32 on one state and A2's outer start offset of 32 on state 0).

Inner branch metric for a branch with bits ``(b1, b0)`` and phases ``(K0, K1)``::

    O  = sat(P(x0, K0) + P(x1, K1), 14)
    La = b1 * A1 + b0 * A0          with A1 = sat(L1, 7), A0 = sat(L0, 7)
    g  = O + La

where ``(L1, L0)`` is the a-priori pair of the symbol (zero in the first iteration).

Outer branch metric for a branch with code bits ``(c1, c2)``::

    g = c1 * E1 + c2 * E2           with E1 = sat(L1, 15), E2 = sat(L2, 15)

where ``(L1, L2)`` is the inner SISO's extrinsic pair of the symbol at ``pi(k)``.

The bound. Let ``G`` be the largest spread of the branch metrics of one step, ``D`` the
depth after which every state reaches every state, and ``W0`` the spread of the start
metrics. After ``D`` steps the spread of the state metrics is at most ``D*G``, whatever
the start, because the best state's path reaches every state. Before that it is at most
``W0 + n*G`` after ``n`` steps. A comparison inside the add-compare-select sees at most
the metric spread plus ``G``.

==============  ===  ====  ====  =======================  ==================================
SISO             D    G     W0   largest metric spread    largest compared difference
==============  ===  ====  ====  =======================  ==================================
inner            2    42    32   84 (74 at step 0)        126 (116 at steps 0 and 1)
outer, A0, A1    3    30    0    90                       120
outer, A2        3    30    32   92 (62 at step 0)        122 (at step 2)
==============  ===  ====  ====  =======================  ==================================

The inner ``G`` is 28 from the clipped observation term and 14 from the a-priori term;
the outer ``G`` is 30. All are below 128. The outer start offset of A2 may be at most 37,
since its compared difference ``W0 + 3G`` must stay below 128. The backward recursions have the same depths,
because the trellises are the same read in reverse, and start from equal metrics. The
model's test ``test_metric_spread`` drives saturated inputs (observations at plus and
minus 127, LLRs at plus and minus 127) through 512-symbol bursts and checks the spreads
against this table for both starts.

Forward and backward recursions
-------------------------------

For a SISO with ``M`` steps, ``alpha[-1]`` is the start vector. It is all zeros in A0.
A1 adds 32 to one state of the inner SISO's start, and A2 also adds 32 to state 0 of the
outer SISO's start in every forward pass (see "Respin A1" and "Respin A2")::

    alpha[n](S') = max over branches (S, a) into S' of  mod256(alpha[n-1](S) + g[n](S, a))
    beta[M-1](S) = 0 for all S
    beta[n-1](S) = max over branches (S, a) out of S  of  mod256(beta[n](S') + g[n](S, a))

The maxima are the modulo maxima above. Their value does not depend on the order of the
comparisons.

The forward pass stores ``alpha[n-1]`` (the vector entering step ``n``) at address ``n``
of the metric store, eight bytes with state 0 in bits 7:0. For the outer SISO the address
is the raw index ``i`` of the step.

Extrinsic output
----------------

At step ``n`` of the backward pass, with ``alpha[n-1]`` read from the metric store and
``beta[n]`` the current backward vector, every branch gets the 10-bit metric::

    m(S, a) = sdiff8(alpha[n-1](S), alpha[n-1](0)) + g[n](S, a) + sdiff8(beta[n](S'), beta[n](0))

For each bit ``x`` of the branch label, ``M1(x)`` and ``M0(x)`` are the largest ``m``
over the branches with ``x = 1`` and ``x = 0``. The outputs are

- inner: ``e1 = sat(M1(b1) - M0(b1) - A1, 127)``, ``e0 = sat(M1(b0) - M0(b0) - A0, 127)``,
  written as the pair ``{e1, e0}`` (``e0`` in bits 7:0) at address ``n`` of the LLR store
  from inner to outer
- outer: ``e1 = sat(M1(c1) - M0(c1) - E1, 127)``, ``e2 = sat(M1(c2) - M0(c2) - E2, 127)``,
  written as ``{e1, e2}`` at address ``pi(k)`` of the LLR store from outer to inner, and
  the decision ``u[k] = 1`` if ``M1(u) > M0(u)``, else 0.

In the first iteration of a burst the inner a-priori pair is zero, because the store still
holds the previous burst's values. The outer SISO's a-priori pair at step ``k`` is the
inner output at address ``pi(k)``. The inner SISO's a-priori pair at step ``n`` is the
outer output at address ``n``.

Iterations
----------

One iteration is four passes, in this order: inner forward (``N`` steps), inner backward
(``N`` steps), outer forward (512 raw steps, ``N`` of them real), outer backward (512 raw
steps). The decisions of the last outer backward pass are the decoded bits. Bit ``k`` of
the burst is ``u[k]``. Output word ``w`` holds bits ``32w .. 32w+31``, bit ``32w`` in
bit 0. Bits at and beyond ``N`` in the last word are zero.

Lane structure
--------------

A lane holds:

- ``lane_ctrl``: the lane's state, ownership of the two observation buffers, the
  configuration of each buffer's burst, the pass and iteration sequencing, the addresses
  and enables of every memory, the decision-register control and the clock-gate enable.
- ``laurent_filter``: the correlator above, fed one sample a cycle, writing observation
  words into the free buffer.
- ``inner_siso`` and ``outer_siso``: branch metrics, the add-compare-select loop, the
  extrinsic max trees and, for the outer SISO, the decisions.
- ``perm_addr``: the permutation recurrence, forward and backward, one raw index a cycle,
  with a skip flag for ``f(i) >= N``.
- ``decision_reg``: 512 decision flops as a shift register.
- five memory wrappers: ``obs0`` and ``obs1`` (256x64, ping-pong), ``metric`` (512x64),
  ``llr_io`` (512x16, inner to outer) and ``llr_oi`` (512x16, outer to inner).

The LLR store of each direction is written on port A by its producer and read on port B
by its consumer, so neither port needs a multiplexer. Both stores are in channel order:
the inner SISO addresses them by symbol index and the outer SISO through ``perm_addr``.
The metric store is written by whichever SISO runs its forward pass and read in reverse by
its backward pass. The four passes are sequential, so no memory ever sees two accesses on
one port in a cycle, and no LLR or metric word is read before the pass that writes it has
ended.

Step pipeline
~~~~~~~~~~~~~

``lane_ctrl`` issues one step a cycle during a pass as a token: a valid bit, the step's
address, the first-step and last-step flags and, for the outer SISO, the skip flag. The
token travels beside the data through a fixed pipeline:

1. address and read enable to the memories
2. the macros' read (one cycle); every ``*_DOUT`` bit is captured in a flop at the pin,
   with no logic between
3. branch metric inputs clipped and registered
4. branch metrics registered
5. add-compare-select (the only single-cycle loop); its output vector is registered and
   written to the metric store in the forward pass
6. extrinsic sums and max trees, three register stages in the backward pass
7. extrinsic pair and decision registered, then written with the token's address

A skipped outer step moves through the pipeline as a bubble: the add-compare-select holds
its vector, and nothing is written. The turnaround ``P`` of a pass is the pipeline depth
from the first token to the last write, plus one idle cycle between passes. It is at most
16 cycles.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Each next state has four candidates, each an 8-bit modulo sum. They are compared in a
two-level tree of 8-bit subtract-and-select, and the result is registered. Nothing else
is in the loop. The branch metrics come from registers. At the first step of a forward
pass the register loads the start vector instead of the recursion.

The inner SISO builds the start logic of bit 5 (the offset of 32) of each of its eight
state metrics as one ``sg13g2_a21o``, ``X = (A1 and A2) or B1``, with ``A1`` the
recursion's bit, ``A2`` the inverted start flag and ``B1`` from a tie-low cell. In A0 all
eight ``B1`` inputs are tied low, so the start vector is all zeros. The respin A1 moves
one ``B1`` input of each lane from the tie to the start flag, which sets the offset of the
state that the revised preamble leaves the modulator in, and leaves the loop as long as it
was. The start parity ``SP`` makes every start state reachable: ``SP`` picks the phase
class at step 0, and the A1 offset picks one state within it.

Decision register and the decision-changed flag
-----------------------------------------------

The outer backward pass produces one decision a real step, bit ``N-1`` first.
``decision_reg`` shifts it in at position 511, so bit ``k`` ends at position ``511-k``
and output word ``w`` is the slice of positions ``511-32w`` down to ``480-32w``, bit
reversed so that burst bit ``32w`` is word bit 0.

Every outer backward pass shifts. With two or more iterations, ``lane_ctrl`` adds
``512-N`` alignment shifts (shifting in zeros) before the final iteration's outer
backward pass, under that iteration's inner passes and outer forward pass. The bit
that leaves position 0 during the final pass is then the previous iteration's decision for
the bit that enters. With one iteration there is no alignment. No shift of
``decision_reg``, alignment or decision, happens until ``out_unit`` has taken every word of
the lane's previous burst.

A0 provides, beside each lane's spare-cell group, the nets "shift of the final pass",
"first shift of the final pass" and the burst's iteration count, and a tie-low cell that
stands for the lane's decision-changed flag. The flag travels as kept flops with the
lane's burst status into ``out_unit``'s descriptor register and its skid entry, as
descriptor bit 17, so it is sampled once a burst and cannot change while a word waits at
the port. In A0 it is always zero. A1 builds it in a spare scan flop of the lane as

    ``flag <= (flag and not first_shift) or (leaving xor entering and final_shift and I > 1)``

and moves the tie-low's load onto that flop.

Decode schedule
---------------

A pass of ``M`` steps costs ``M + P`` cycles. For ``N = 512`` and ``I = 8``::

    T = I * 4 * (512 + P) + S + W
      = 32 * (512 + 16) + S + W = 16,896 + S + W

``S`` (configuration, filter flush and the start of the first pass) and ``W`` (16 output
words) come to under 100 cycles, so a lane needs about 17,000 cycles a burst against the
budget of 18,500. The bench measures ``lane_cycles``, the largest number of cycles between
the last words of two successive bursts of one lane, in the sustained workload. Loading
overlaps decoding: a 512-symbol burst arrives in 1,024 cycles or more into the lane's free
buffer while the other is decoded.

For short bursts the outer passes still take 512 raw steps each, so a burst of ``N``
symbols costs about ``I * (2N + 1024 + 4P)`` cycles. The ``512-N`` alignment shifts add
nothing for any ``N``. They start with the final iteration's inner forward pass and are
done before its outer backward pass can start, because the two inner passes and the outer
forward pass take ``2N + 539`` cycles (turnarounds in "Gate activity").

Test inputs
-----------

The test inputs in ``tests/cases`` come from the reference model with fixed seeds. Each
burst carries random information bits through the outer encoder, started in state zero,
and through the burst's pruned permutation. The code pair of step ``k`` becomes the
Gray-mapped symbol at channel position ``pi(k)``. We modulate quaternary CPM with h = 1/4
and a 2RC frequency pulse at two samples a symbol. Four random preamble symbols come
before the burst, and ``PHI[-1]`` is random with the burst's start parity. The channel
adds white Gaussian noise at the given Es/N0, where Es is the energy of a symbol's two
samples. The samples have an amplitude of 128 and are rounded and saturated to 10 bits.

The pulses are fitted by least squares to ``B0`` and ``B1`` over 20,000 random symbols,
scaled by one factor and rounded to 8-bit taps. The observation shift is the largest for
which the taps still fit in 8 bits when 99% of the noiseless observations are at most 12
in magnitude, just under the observation clip of 14. This gives ``SH`` = 11. The
full-scale case uses samples at amplitude 511 with ``SH`` = 4, and one burst of extreme
samples (-512 and 511) with taps of -128 and 127 and ``SH`` = 0, so that almost every
observation saturates.

With these taps the model decodes 512-symbol bursts without error from about 5 dB Es/N0
after eight iterations. Short bursts keep residual errors even at 12 dB, because both
SISOs start from equal metrics, so the first symbols' phase and the encoder's start state
are unknown to the decoder. A1's start offset addresses the inner side and A2's the outer
side. "Respin A2" gives the residual errors of all three revisions.

Clocks, resets and modes
------------------------

==========  ==========  ======================  =====================================
clock       period      uncertainty (hold,      domain
                        setup)
==========  ==========  ======================  =====================================
clk         8.0 ns      0.05, 0.25 ns           everything but the register port shell
reg_clk     20.0 ns     0.6, 0.6 ns             register port shell
both        40.0 ns     as above                mode ``shift``
==========  ==========  ======================  =====================================

``clk`` and ``reg_clk`` are asynchronous. The register handshake crosses in both
directions through two-flop synchronizers, and the held address, data and read data are
qualified by them. Each lane's clock is gated by one ``clock_gate`` (``sg13g2_slgcp_1``,
test enable from ``scan_en``). Its enable is the dispatcher's wake signal for the lane, a
cycle before the lane's first sample, or the lane's own busy flag, which stays set while
the lane loads, decodes or holds decisions.

Port budgets count from the mean clock arrival at the port registers. Every port register
must arrive within 300 ps of that mean (500 ps where macros are on the tree).

Modes: ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1, both clocks
at 25 MHz). Every flop is a scan flop. The chains are stitched by placement, 15 chains on
``clk`` and one on ``reg_clk``, so no chain mixes the two clocks, and no chain ends on a
synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers so that scan
controls every reset.

Sample interface timing
-----------------------

The sample inputs arrive 5.2 ns after the clock, and ``smp_ready`` must be out 5.2 ns
before the next edge, which leaves 8.0 - 5.2 - 0.25 = 2.55 ns inside the block before
OCV. Every sample input therefore lands in a flop within about 100 um of its pin, and
``smp_ready`` comes straight from a flop. The next value of ``smp_ready`` depends only on
the skid buffer's count and the per-lane buffer-free flags held in the dispatcher, so it
closes between flops of the west strip.

SRAM read timing
----------------

At the slow corner the macros' clock-to-output is 5.0 to 5.5 ns (256x64) and 6.3 to
6.7 ns (512x64, 512x16). Against 8.0 ns less 0.25 ns uncertainty, 5% OCV and the capture
flop's setup, the 512-word macros keep 0.3 to 0.7 ns, and only if a capture flop sits at
each ``*_DOUT`` pin with no logic between. The macros' inputs have 0.4 to 0.9 ns of
negative setup, so their clock pins may be clocked early by that much where the read
paths need it.

Floorplan
---------

The macros' LEF areas are 0.150 mm2 (512x64), 0.093 mm2 (256x64) and 0.0885 mm2
(512x16), 0.513 mm2 a lane and 1.54 mm2 in all. With the cell area of about 1.79 mm2, cells
and macros come to about 3.33 mm2. At 62% starting utilization, spare cells included, the
core is about 5.37 mm2, about 2,840 by 1,890 um.

The outline was fixed at RTL freeze from the measured netlist, which is larger than planned
(114,407 cells). With every flop counted at its scan size the cells take 1,996,637 um2, and
2% more are added for spare cells. With the macros' 1,540,280 um2 that is 3,576,850 um2,
so 62% starting utilization asks for 5,769,112 um2 of core. At an aspect of 3:2, rounded up
to whole sites (0.48 um) and to three bands of whole rows (3.78 um), the core is 2,941.92
by 1,961.82 um (5.772 mm2, 61.97% at the start). With margins of 11.52 and 11.34 um the die
is 2,964.96 by 1,984.50 um (5.884 mm2).

The lanes are horizontal bands about 630 um high across the full width, lane 0 north,
because each lane's data flows west to east. Each band has its two observation buffers in a
row on its north side (R0, pins facing south) and its LLR and metric stores on its south
side (MX, pins facing north), all with the pin edge facing the band. Neighbouring bands'
rows stand back to back. The rows are staggered along the data flow: the observation row
runs from about x = 300 to 1,900 um (two macros, 30 um gap), and the LLR and metric row
from about 700 to 2,350 um (``llr_oi``, ``metric``, ``llr_io``, 30 um gaps). Every macro
has a 10 um halo. No macro stands in the west strip, which holds the sample flops, the
dispatcher (centred on the sample pins) and the filters. The inner SISO sits between the
observation row's east half and ``llr_oi``, the outer SISO in front of the metric store's
east half and ``llr_io``, and the decision register east of the rows, next to the
output port on the east edge.

The placer follows this plan for the filters, the outer SISOs and lanes 0 and 2, as the
unit picture below shows (routed layout, each unit in its own colour, with the worst setup
and hold paths). Two units sit elsewhere. Lane 1's inner SISO is placed at the east edge
across bands 0 and 1, and the three decision registers and the output unit stand together
in the east half of lane 1's band. Both still close timing with margin, and every spare
group stays within reach of its lane's recursion (``make check_spares``), so the plan was
not enforced by fences.

.. image:: units.png
   :width: 100%

=============  ===========================  =========================================
interface      edge                         ports
=============  ===========================  =========================================
samples        west                         ``smp_*``, ``clk``, ``rst_n``
output         east                         ``dec_*``
registers      south, west of the macros    ``reg_*``, ``reg_clk``, ``reg_rst_n``
test           north, east of the macros    ``scan_en``, ``test_mode``, ``scan_*``
=============  ===========================  =========================================

Power grid
----------

Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps
over the whole core carry the supplies. The block's supply pins are on TopMetal1, and
nothing is drawn on TopMetal2. Signals use Metal1 to Metal5.

The 3% static drop per rail (36 mV at 1.2 V) is shared between the chip's grid down to
the block's TopMetal1 pins and the block's own grid below them, since the two drops add.
The block takes at most 1% (12 mV) and leaves 2% to the chip. On the sustained workload
the block draws 190.8 mW at the typical corner (run r05), 159 mA a rail, or 27.6 mA/mm2
over the core. The grid is sized for that as follows.

- TopMetal1 straps, 2.2 um wide at a 75.6 um pitch a pair, cross the core north to south.
  The chip feeds them from TopMetal2 at its own strap pitch. Even if it fed them only at
  the block's north and south edges, one strap (about 4 mA over 1,962 um, about 9.5 mOhm a
  um) would drop I R L / 8, about 9 mV, inside the block's share.
- Metal1 rails, 0.44 um wide, carry a row's current (about 0.1 uA a um) at most 38 um to
  the nearest strap of their net, which drops under 0.1 mV.
- Metal5 straps, 2.0 um wide at a 20 um pitch, cross every SRAM's Metal4 supply pins, so
  no macro pin is further than 20 um from a strap.

Sign-off's static analysis, with the supplies fed over the block's TopMetal1 pins, gives
1.28 mV (0.11%) on VDD and 1.91 mV (0.16%) on VSS on that workload (run r11, A0 with its
hold buffers; r05 read the same before them).

Spare cells
-----------

Spare cells are at least 2% of the cell area, in mixed groups spread over the core, with
one group within 60 um of each lane's add-compare-select and one beside each decision
register. Each group holds at least two scan flops on its lane's gated clock, stitched into
a chain, and has its inputs tied. They are placed after global placement and before the
clock tree.

Unit interfaces
---------------

The units meet at the signals below. All are in ``clk`` (a lane's in its gated clock) and
registered at the sender unless the table says otherwise.

Configuration bus
~~~~~~~~~~~~~~~~~

``cfg`` is 155 bits, the same layout in ``cfg_regs`` (active set), the dispatcher's
snapshot and each lane buffer's copy.

=========  ===============================================================
bits       field
=========  ===============================================================
127:0      taps, pulse 0 tap j at 8j+7:8j, pulse 1 tap j at 64+8j+7:64+8j
131:128    observation shift SH
140:132    f1
149:141    f2
153:150    iteration count I (1 to 15)
154        start parity SP
=========  ===============================================================

Dispatcher to lane ``L``
~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ==================================================================
signal              width  meaning
==================  =====  ==================================================================
``wake[L]``         1      the dispatcher holds a buffer of this lane (from the cycle before
                           the first sample until ``release``)
``smp_valid[L]``    1      a sample for this lane
``smp_first``       1      with ``smp_valid``: first sample of a burst
``smp_i, smp_q``    10+10  the sample (shared by all lanes)
``smp_cfg``         155    with ``smp_first``: the burst's configuration snapshot
``smp_seq``         6      with ``smp_first``: the burst's sequence number
``end_valid[L]``    1      the open burst of this lane ends; with ``smp_valid`` the sample of
                           the same cycle is its last, alone it ends after the previous one
``end_error``       1      with ``end_valid``: the error flag (odd count, missing eob, too
                           long), computed by the dispatcher
``release[L]``      1      lane to dispatcher, a pulse: an observation buffer is free again
==================  =====  ==================================================================

The dispatcher counts reserved buffers per lane itself (up on a first sample, down on
``release``), so its free flags are exact without a round trip. It never sends a first
sample in the cycle of an ``end_valid`` alone, and never more than 1,024 samples a burst.
The lane counts the samples of a burst and takes ``N = ceil(count / 2)``.

Lane to output unit
~~~~~~~~~~~~~~~~~~~

==================  =====  ==================================================================
signal              width  meaning
==================  =====  ==================================================================
``out_ready``       1      a decoded burst is held in ``decision_reg``
``out_desc``        24     its descriptor
``out_index``       4      from ``out_unit``: word index (combinational select)
``out_word``        32     the word at ``out_index``, bits beyond ``N`` zero
``out_done``        1      from ``out_unit``, a pulse: the burst's last word has been taken
``busy``            1      the lane loads, decodes or holds decisions (status and clock gate)
==================  =====  ==================================================================

The dispatcher's order FIFO (eight entries of a lane number, pushed at each first sample)
tells ``out_unit`` which lane's burst is next. ``out_unit`` pops it on ``out_done``.

Register access in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_port`` turns the handshake into a single-cycle access ``acc_valid``, ``acc_we``,
``acc_addr[7:0]``, ``acc_wdata[31:0]`` towards ``cfg_regs``, and captures
``acc_rdata[31:0]`` (combinational in ``cfg_regs``) in its core-side read data flops in the
same cycle.

SISO step token
~~~~~~~~~~~~~~~

``lane_ctrl`` drives, in the same cycle, the memories' read addresses and enables and a
step token to the active SISO. Every memory wrapper registers its read data at the macro's
pins, so the data of a read issued in cycle ``t`` is at the wrapper's output in cycle
``t+2``. The SISO delays the token by two cycles to meet its data.

==================  =====  ==================================================================
token field         width  meaning
==================  =====  ==================================================================
``tok_valid``       1      a step (for the outer SISO, a raw index)
``tok_backward``    1      0 forward pass, 1 backward pass
``tok_first``       1      first token of the pass
``tok_last``        1      last token of the pass
``tok_skip``        1      outer only: ``f(i) >= N``, a bubble
``tok_index``       9      inner: symbol ``n``; outer: raw index ``i`` (metric address)
``tok_perm``        9      outer only: ``f(i)`` (LLR address)
``tok_zero_prior``  1      inner only: first iteration, a-priori forced to zero
==================  =====  ==================================================================

The inner SISO also takes the burst's ``SP``. It selects the observation half by
``tok_index[0]`` and the parity as ``SP xor tok_index[0]``. A first token loads the
recursion register with the start vector one cycle before the first step uses it. A SISO
answers with write requests (enable, address, data) for the metric store (forward pass)
and for its LLR store (backward pass, port A), the outer SISO with ``dec_valid`` and
``dec_bit`` for ``decision_reg``, and both with ``pass_done``, a pulse in the cycle after
the last token's last write.

Verification
------------

The reference model in ``model/`` follows this specification bit for bit, and its tests
cover the metric-spread bound, the pruned permutation, framing and decoding. The
self-checking top-level testbench in ``tb/`` checks every word and descriptor against the
model's expected values in ``tests/cases`` over twelve runs: the sustained workload,
random settings, output stalls, commits while bursts wait, malformed bursts, iteration
counts, full-scale inputs, each reset alone and both together, the register map, and a
phase sweep. The twelve runs take about 5 s together in sign-off's simulator, against
its limit of 40 s.

Every run checks each rise and fall of ``reg_ack`` in two ways. Counted in ``reg_clk``
edges from the shell's edge, it must come at the third or fourth edge. Counted from the
core's side, it must come at exactly the third ``reg_clk`` edge after the third ``clk``
edge that follows the shell's edge, because the core acts at that ``clk`` edge (interface
description, "Register port"). The first bound would pass a core-side synchronizer one
``clk`` cycle longer whenever the extra cycle does not carry the acknowledge past a
``reg_clk`` edge. The second fails it.

In the phase sweep ``reg_clk`` runs at 20.1 ns, so its edges move across the whole ``clk``
period. Register accesses, and resets of each domain alone and both together at their
80 ns minimum in each ``reg_clk`` cycle of an access, are placed in each of 16 phase bins.
Commits are swept in the same way. At each point the testbench stages new values in all
six staging registers and commits them, with the reset in one of the first ten
``reg_clk`` cycles of the commit or, at every eleventh point, in the ``clk`` cycle between
the core's access and the copy. The active set must then read back as one whole set that
the reset allows (the old set, the new one or the reset values), never a mix, and the
staging registers must read as written. The run fails if a bin is hit fewer than three
times, or if fewer than three resets of a kind fall in the copy cycle (6, 6 and 7 do).

The core reset run also cuts the lanes' passes short. Three short bursts on one setting go
to one lane each, and a core reset of 80 ns is placed where, by the decode schedule, every
lane is in its first outer forward pass, then again in its first outer backward pass.
Bursts then go to every lane. The ports show nothing of such a reset beyond what the other
reset tests check, but the pin checks below need the case.

Pin checks
~~~~~~~~~~

Three properties can only be seen inside the lanes. Sign-off's testbench may not reach
inside the design: its design check refuses a hierarchical name into ``dut`` and a
``bind`` alike, and its gate-level runs flatten the netlist, so that a ``bind`` to the
clock-gate cell finds nothing there. We therefore check them in a testbench of its own in
``tests/pins``. Its top holds the twelve-run testbench and binds a checker into every
clock-gate cell and every SRAM macro. ``make pin_checks`` runs all twelve runs with it in
the four-state simulator, and ``make check`` runs it together with its failing cases
(``make test_pin_checks``).

============  ========================  ==================================================
checker       bound to                  fails when
============  ========================  ==================================================
lane clock    each lane's clock gate    in functional mode the gated clock pulses in a
                                        cycle whose enable was low when ``clk`` rose, or
                                        stays low in one whose enable was high
SRAM clock    every clock pin of every  the pin rises other than together with ``clk``
              macro (seven a lane)
metric store  each metric store         it is written within eight cycles of its clock
                                        after a core reset
============  ========================  ==================================================

The eight cycles follow from the lane. After a reset its clock starts with the wake-up, a
cycle before the first sample, and a forward pass writes only once a burst of at least two
samples has been loaded and its first token has passed the five steps of the pipeline. The
earliest real write after a reset, over all runs, comes at edge 27. Each run prints, for
every lane, the cycles its clock was stopped while the lane was idle and the cycles it
ran. In the phase sweep, for example, the three lane clocks were stopped for 146,279,
145,165 and 145,359 cycles and ran for 1,553, 2,667 and 2,473.

Failing cases
~~~~~~~~~~~~~

Each new test was seen to fail on a changed copy of the RTL, made outside ``rtl/``. The
testbench as it was before these tests passed the first two copies in all twelve runs. The
last three copies are the failing cases of ``make test_pin_checks``.

.. list-table::
   :header-rows: 1

   * - test
     - changed copy
     - what it printed
   * - ``reg_ack`` in ``clk`` cycles
     - one more flop after the core's request synchronizer
     - every run fails, for example ``reg_ack is still high at the third reg_clk edge
       (613.3 ns) after the third clk edge (572.0 ns) after the shell's edge at 553.3 ns``
   * - commits in the phase sweep
     - the taps copied a cycle after the rest of the set, under a flag that the register
       port reset also clears
     - ``register port reset in cycle 1 of a commit in phase bin 12, request dropped: the
       active set reads TAPS0_LO/CONTROL 00000000/00000507, which no commit left``
   * - lane clock
     - the clock gate's test enable inverted
     - ``gen_lane[0].u_lane.u_clock_gate.u_gate: the gated clock pulses while the lane is
       idle``
   * - SRAM clock
     - the LLR store's port A clock inverted
     - ``gen_lane[0].u_lane.u_llr_io.u_macro.u_port_a_check rises at 1864.0 ns, where clk
       last rose at 1860.0 ns``
   * - metric store, with the outer-pass resets
     - the outer SISO's ``stage_valid`` left out of its reset
     - ``gen_lane[0].u_lane.u_metric.u_macro is written at edge 2 of its clock after a
       core reset``, and the same in lanes 1 and 2

Other checks
~~~~~~~~~~~~

Two short checks cover what sign-off does not measure. The scan shift check traces the 16
chains of the layout from ``scan_in`` to ``scan_out`` through the scan inputs, buffers and
inverters, fails on a fork, a loop, a mixed clock or a flop left off a chain, and then
simulates shift mode (``scan_en`` and ``test_mode`` at 1, both clocks at 40 ns) on the
scan flops and the logic that drives their clocks, resets and scan enables. Each
``scan_out`` must repeat its own ``scan_in`` pattern delayed by the chain's length. To
keep the run short, the flops' functional inputs are tied low in the simulated view. The
reset check runs the RTL in four states from an unknown start, with both resets held for
their 80 ns minimum, a few register accesses and one short burst, and fails if
``smp_ready``, ``dec_valid``, ``dec_last``, ``reg_ack`` or ``scan_out`` is ever unknown
after the release. Each check has a failing case: a chain with two scan inputs swapped,
and a reset synchronizer that never asserts.

The clock check reads the routed layout with extracted parasitics at the slow and fast
corners. For each clock it reports the insertion delay and its spread over the registers,
and it fails if a port register (one that captures from a data input or launches into a
data output of the sample, output or register interface) arrives more than 300 ps from the
mean arrival of its clock (500 ps where macros are on that clock). Its failing case clocks
the ``smp_ready`` register through six extra buffers.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants of the RTL and 20 of its control logic. The
testbench catches 26 and 20 of them. None of the four survivors can be told from the
design at the block's ports in a zero-delay simulation, for the reasons below. The pin
checks catch three of them, each in the lane that sign-off drew, but sign-off runs only
the twelve-run testbench, so its draw still lists them. The fourth cannot change any
output.

=====================================  =====================================================
mutant                                 verdict and reason
=====================================  =====================================================
inner SISO, ``stage_valid[7]`` stuck   Equivalent, and left listed. ``tok_last`` and
at 1 in ``pass_done``                  ``tok_backward`` are shared by both SISOs, so the
                                       extra term fires only for the last token of an
                                       outer forward pass, as it leaves stage 7. Three
                                       cycles before, the outer SISO's own ``pass_done``
                                       has moved the lane control into the outer backward
                                       pass, which lasts at least 512 + P cycles and reads
                                       only the outer SISO's ``pass_done``. No inner pass
                                       ever sees the pulse. Sign-off's proof starts from
                                       zeros without this sequence and does not settle it.
outer SISO, ``stage_valid`` never      Caught by the metric store check after the
reset                                  outer-pass resets. The lane's clock is stopped
                                       during reset, so stale valid bits outlive it. When
                                       the lane next wakes they write metric address 0
                                       and the recursion register in the first cycles,
                                       before any token. The next forward pass rewrites
                                       that address before it is read, and the first outer
                                       token loads the start metrics, so the ports see
                                       nothing.
clock gate, test enable inverted       Caught by the lane clock check in every run. At the
                                       ports it changes power alone, because every lane
                                       flop loads under an enable or holds state that
                                       nothing reads while the lane is idle.
LLR store, write clock inverted        Caught by the SRAM clock check in every run that
                                       decodes. Each write lands half a cycle early with
                                       the same inputs, and no read of that store overlaps
                                       the pass that writes it, so the ports see nothing.
                                       Static timing of the half-cycle path would also
                                       show it.
=====================================  =====================================================

RTL freeze
----------

The RTL was frozen at commit dbfbe74, after the first whole sign-off run and the runs that
followed it had called for no RTL change. From then on a change to ``rtl/`` needs a reason
from a report, a review or a failing test, given in its commit and in its run record.

Respin A1
---------

A1 is a metal-only respin of A0's routed database. The RTL in ``rtl/`` and the testbench
in ``tb/`` stay as A0 froze them. ``make a1_rtl`` and ``make a1_tb`` copy them to
``build/a1/`` and apply the respin's patches from ``eco/a1/``, and ``eco/a1/design.json``
names the copies for sign-off (``signoff/cpm_rx_a1.toml``). The patched RTL describes
exactly what a metal change can build from the cells that A0 prepared (see
"Add-compare-select" and "Decision register and the decision-changed flag").

==========================  ==========  ============================
item                        A0          A1
==========================  ==========  ============================
descriptor bit 17           0           decision-changed flag
inner forward start vector  all zeros   32 on state ``START_STATE``
==========================  ==========  ============================

Nothing else at the ports or in the registers changes. The flag is 1 when the final
iteration's decisions differ from the previous iteration's in at least one bit of the
burst, and 0 for a burst of one iteration. Its register is a spare scan flop of the lane.
The spare groups tie its reset pin high, so the flop has no reset
in the RTL either. None is needed, because the first shift of every final pass clears it
and the descriptor's kept flop only takes it at the end of that pass. Before a lane's first
burst the flop is unknown, but nothing reads it then.

A0 does not hold every net that "Decision register and the decision-changed flag"
promises. Synthesis removed the lane's ``final_shift_seen`` register, which nothing read,
so "first shift of the final pass" has no net in A0. The ECO rebuilds that register in the
group's second spare flop, so A1 uses two spare flops a lane, six in all, where the plan
counted three. The other sources exist in A0 but were built differently in each lane, and
the ECO finds them by their function (run record r09).

Start state
~~~~~~~~~~~

The start state is the parameter ``START_STATE`` (0 to 7) of the patched ``cpm_rx``,
passed to every lane's inner SISO. ``make a1_rtl A1_START_STATE=5`` builds the copy for
state 5. At step 0 the forward label is 0 for both start parities, so slot ``s`` of the
recursion register holds state ``s`` and the respin moves the ``B1`` input of
``u_offset_bit_s<START_STATE>`` in each lane. The start parity picks no cell and needs no
parameter. It stays a per-burst setting of ``CONTROL`` and must match the parity of the
modulator's phase after the preamble, as in A0.

A1 is delivered for state 0, that is ``p = 0`` and ``v = 0`` with ``SP = 0``. The burst
front end hands us bursts already corrected for phase, and we take its phase reference to
be the end of the preamble, so ``PHI[-1] = 0``. That gives ``p = 0`` and an even start
parity, which is also the reset value of the start-parity bit, so a burst decoded under
the reset configuration gets its offset on the right phase. The sign ``v`` of the last
preamble symbol cannot be chosen the same way, but it does not matter at the ports. States
``2p`` and ``2p+1`` have the same branches and branch metrics (``v`` enters no branch
metric), so their start offsets give the same forward metrics from step 0 on, the same
extrinsic values and the same decoded bits. Only the metric store word at address 0
differs. We take ``v = 0``. If the terminals' revised preamble ends on another state,
``A1_START_STATE`` moves one wire a lane to it.

Verification of A1
~~~~~~~~~~~~~~~~~~

The model decodes with ``start_state`` and ``changed_flag``, and
``modulator.random_burst`` takes the state that a revised preamble leaves the modulator
in. Both default to A0's behaviour. The model tests check the flag against a bit-level
copy of the decision register with its alignment shifts, the preamble's state, that states
``2p`` and ``2p+1`` decode alike, and that an offset on the preamble's state gives fewer
errors than one a quarter turn away. ``model/generate_a1.py`` writes ``tests/cases/a1/``
for the delivered state: A0's eight cases with A1's expected words and flags, and two
cases of A1's own.

The A1 testbench is A0's with three hook lines. Every run compares descriptor bit 17 with
the model under each configuration that the burst may have taken. The twelve runs are
eleven of A0's on the A1 cases and the run ``a1``. A0's phase sweep is left out, because A1
changes nothing in the register port and A0's bench still runs it on the same RTL. The run
``a1`` drives ``a1_start`` (eight bursts at each start parity, one for each modulator
state) and then ``a1_flags``, in which the last word of each burst of several iterations
is held at the port for 4,000 cycles while other bursts are outstanding. That is long enough for its lane to finish the final
pass of its next burst, so the flag is checked while a word waits. The run fails unless it
has checked a flag of 0 at one iteration, both values at several, and a change of flag in
a lane after such a wait.

The testbench cannot set parameters, so ``make a1_bench_states`` builds the copy for each
of the eight states and runs ``a1`` against the model's values for that state. Every
``a1_start`` burst decodes to different words for each of the four phase classes and for
the equal start, so a build that favours another phase class fails. A wrong ``v`` half
cannot be seen at the ports and is left to the equivalence check of the respin's netlist
against the A1 RTL. ``make test_a1_bench`` applies the faults below to the copy and
requires the run ``a1`` to fail.

==========================================  ==================================================
fault                                       first failure of the run ``a1``
==========================================  ==================================================
flag with ``and`` in place of ``xor``       bit 17 is 1 at 4 iterations, the model gives 0
flag without the ``I > 1`` term             bit 17 is 1 at 1 iteration, the model gives 0
flag not cleared at the first shift         bit 17 is 1 at 1 iteration, the model gives 0
no start offset (A0's equal start)          word 0 differs from the model
copy built for state 2                      word 0 differs from the model
copy built for state 1 (twin of state 0)    passes, as expected at the ports
==========================================  ==================================================

Respin A2
---------

A2 is a metal-only respin of A1's final routed database, with one more change. The outer
encoder starts every burst in state 0, so A2 starts the outer SISO's forward recursion
with 32 on state 0 and zeros elsewhere, in every outer forward pass of every iteration.
The backward recursion still starts from equal metrics, because the code is not
terminated. The offset is the inner one's value, which keeps the largest compared
difference at ``W0 + 3G = 122`` (see "Branch metrics and the metric-spread bound").

==========================  ==========  ============================  ============================
item                        A0          A1                            A2
==========================  ==========  ============================  ============================
descriptor bit 17           0           decision-changed flag         as A1
inner forward start vector  all zeros   32 on state ``START_STATE``   as A1
outer forward start vector  all zeros   all zeros                     32 on state 0
==========================  ==========  ============================  ============================

No port or register changes. A2's decoded words can differ from A1's for the same burst
and configuration, mostly in short bursts at low Es/N0 (see "Residual errors"), and the
decision-changed flag can then differ too.

``make a2_rtl`` copies ``rtl/`` to ``build/a2/rtl``, applies A1's patch and then
``eco/a2/rtl.patch``, which gives ``outer_siso`` a start vector. While ``start`` is high
the recursion register loads that vector, and stage 3 holds the pass's first token, whose
direction picks the offset. ``eco/a2/design.json`` names the copy for sign-off
(``signoff/cpm_rx_a2.toml``).

Residual errors
~~~~~~~~~~~~~~~

The table gives the bits in error after eight iterations for the same bursts decoded by
the three revisions' models, with the burst's modulator left in A1's start state by the
revised preamble. Each point uses random information bits, permutation parameters and
start parity, and the fitted taps of "Test inputs". The seeds are 7000 + 1000 times the
point's row index (0 to 12) plus the chunk of 100 bursts. The table was made by
``python3 -m model.gain`` (``make gain_table``, 2,487 s on seven processes), with
bit-error rates in parentheses.

===  =====  ======  ==============  ==============  ==============  ==================  ==================  ==================
N    Es/N0  bursts  A0 bit errors   A1 bit errors   A2 bit errors   A0 bursts in error  A1 bursts in error  A2 bursts in error
===  =====  ======  ==============  ==============  ==============  ==================  ==================  ==================
16   8 dB   4000    1589 (2.5e-02)  1381 (2.2e-02)  531 (8.3e-03)   268                 225                 101
16   12 dB  4000    84 (1.3e-03)    63 (9.8e-04)    42 (6.6e-04)    18                  14                  9
32   8 dB   4000    704 (5.5e-03)   690 (5.4e-03)   316 (2.5e-03)   88                  80                  46
32   12 dB  4000    21 (1.6e-04)    6 (4.7e-05)     6 (4.7e-05)     6                   2                   2
64   6 dB   2000    1999 (1.6e-02)  1882 (1.5e-02)  1255 (9.8e-03)  130                 111                 88
64   8 dB   10000   434 (6.8e-04)   433 (6.8e-04)   334 (5.2e-04)   50                  44                  32
64   12 dB  20000   14 (1.1e-05)    13 (1.0e-05)    7 (5.5e-06)     6                   5                   4
128  6 dB   1000    135 (1.1e-03)   188 (1.5e-03)   26 (2.0e-04)    12                  12                  6
128  8 dB   10000   59 (4.6e-05)    41 (3.2e-05)    29 (2.3e-05)    15                  10                  8
128  12 dB  10000   1 (7.8e-07)     0 (0.0e+00)     0 (0.0e+00)     1                   0                   0
512  6 dB   400     5 (2.4e-05)     4 (2.0e-05)     3 (1.5e-05)     3                   2                   1
512  8 dB   2000    0 (0.0e+00)     0 (0.0e+00)     0 (0.0e+00)     0                   0                   0
512  12 dB  2000    0 (0.0e+00)     0 (0.0e+00)     0 (0.0e+00)     0                   0                   0
===  =====  ======  ==============  ==============  ==============  ==================  ==================  ==================

A2 gains where the outer start still decides bits after eight iterations, which is in
short bursts at 8 dB and below. In bursts of 16 and 32 symbols at 8 dB it leaves 38% and
46% of A1's bit errors, and in bursts of 64 and 128 symbols at 6 dB 67% and 14%. At 64
symbols and 8 dB it leaves 77% of A1's bit errors (334 against 433, in 32 against 44
bursts). At 12 dB, and for 128 symbols at 8 dB, the residual errors come in at most 18
bursts a point, too few to tell the revisions apart with confidence, although A2 never has
more bit errors than A1 there. Bursts of 512 symbols show no error at 8 and 12 dB in any
revision.

The same bursts decode to the same words in A1 and A2 unless the outer start decides a bit.
``python3 -m model.gain --differences`` counts the bursts whose A2 words differ from A1's,
and where the differing bits lie, in 600 bursts of each length at 8 dB (seeds 99000 + 10
times ``N`` plus the chunk):

===  =====  ======  ========================  ===========  ===========  ===========  ===========  ===========
N    Es/N0  bursts  bursts with A2 unlike A1  bits unlike  1st quarter  2nd quarter  3rd quarter  4th quarter
===  =====  ======  ========================  ===========  ===========  ===========  ===========  ===========
32   8 dB   600     11                        136          35           36           29           36
64   8 dB   600     0                         0            0            0            0            0
128  8 dB   600     0                         0            0            0            0            0
===  =====  ======  ========================  ===========  ===========  ===========  ===========  ===========

The differing bits lie anywhere in the burst, about evenly over its four quarters of
information bits, not only at its start.

Metal-only patch
~~~~~~~~~~~~~~~~

A0 prepared no cell for this change, so the respin builds it from spare cells. In each
lane the register bit ``state_metric[0][5]`` (value 32 of state 0) takes

    ``D' = D or (start and not backward[3])``

While ``start`` is high its old input ``D`` is zero, so the register loads 32 in a
forward pass and zero in a backward one. ``eco/a2_eco.tcl`` finds the register, the lane's
``start`` and ``stage_backward[3]`` flops by name, takes an ``a21o`` from the spare group
nearest the register, and feeds it the start flag, a net of the forward direction and the
old data net. For the forward direction the function search takes the nearest net that
carries ``not backward[3]`` or ``backward[3]`` itself. Where it carries ``backward[3]``, a
spare inverter of the same group turns it. A load more than 250 um from its driver gets a
spare buffer beside the driver, as in A1. The changed nets are routed with every other wire
held and spliced into A1's DEF, as A1's were into A0's. A0 and A1 carry no metal fill,
only filler cells, so there is no fill to redo.

The new gate sits inside the outer add-compare-select loop of one bit a lane. In the routed
layout that endpoint keeps 1.42 to 1.72 ns of setup slack at the slow corner (1.69 to
2.08 ns in A1) and 0.40 to 0.52 ns of hold slack at the fast corner, so no repair was
needed (run record r12).

Verification of A2
~~~~~~~~~~~~~~~~~~

The model decodes with ``outer_start``, and the model tests derive the outer row of the
spread table from the clip and the offset, drive the outer SISO with A2's start through
the spread test and the scalar reference, and check that an offset of 38 breaks the table
and one of 100 breaks the modulo metrics. They also check that the offset reaches the
decoded words, that an offset on the backward pass would change them too, and that over
96 bursts of 16 symbols at 4 dB the offset on state 0 gives fewer bit errors (316) than
none (371) or one on state 4 (559). ``model/generate_a2.py`` writes ``tests/cases/a2/``:
A1's cases with A2's expected words and flags, and the case ``a2_start``. Its twelve
bursts cover one, two and eight iterations, short (12 to 64 symbols) and full-length (512
symbols) bursts and both start parities, at 1 to 4 dB. Each of them decodes to other
words under A1's equal outer start, under the offset on the backward passes as well and
under the offset on state 4.

The A2 testbench is A1's with one more hook, and it takes A1's runs on the A2 cases. Sign-off
takes at most twelve runs of a bench, so the run ``a2`` begins with A1's run ``a1`` and then
drives ``a2_start``. It then sends the shortest ``a2_start`` burst of several iterations alone
to lane 0, resets the core for the minimum length in the middle of that burst's first outer
forward pass (by the decode schedule, as the outer-pass resets of ``reset_core`` do), and
drives ``a2_start`` again. The run fails unless it has checked a short and a full burst at
one and at several iterations at each start parity. ``make test_a2_bench`` applies the
faults below to the copy and requires the run ``a2`` to fail.

=============================================  =========================================================
fault                                          first failure of the run ``a2``
=============================================  =========================================================
offset on backward passes as well              ``a1_start`` record 0, word 0 differs from the model
offset on state 4                              ``a1_start`` record 0, word 0 differs from the model
offset in the first iteration only             ``a1_start`` record 1, bit 17 is 1 where the model gives 0
offset of 16                                   ``a1_start`` record 5, word 0 differs from the model
direction read from stage 4 (the last pass)    ``a1_start`` record 0, word 0 differs from the model
=============================================  =========================================================

Each fault is caught in the A1 part of the run already, because A1's cases are checked
against A2's words. The faults also fail the ``a2_start`` part, which was written for them.

The decoded words cannot tell an offset of 32 from a larger one. With 48 or 64 in its place
every burst of the A2 cases decodes to the same words and flags, and so did 800 random
bursts of 8 to 64 symbols at 1 to 4 dB in the model. ``make a2_start_check`` therefore
binds a checker to each lane's outer SISO (``tests/pins/cpm_rx_a2_start_tb.sv``, around the
A2 testbench's run ``a2``, in the simulator, outside sign-off's bench) and requires every
write of metric store address 0 by an outer forward pass, which holds the start vector, to
be ``64'h20``. It sees 152 forward passes in the run. ``make test_a2_start_check`` builds
the copy with an offset of 64, which the bench passes and the check fails.

Sign-off's mutant draw on A2's RTL catches 26 of 30 mutants over all modules and 20 of 20 in
control logic. The four survivors are A0's (see "Verification"). The draw put no mutant in
the start vector, which the faults and the start check above cover.

Revision B0
-----------

B0 is a full-layer revision that replaces A2 in the chip. It keeps A2's pins, outline,
port list and function, and it draws about half of A2's power, because each unit that
works only part of the time now has a clock gate of its own. Its RTL in ``b0/rtl`` is a
full copy of A2's patched RTL with the gates added. ``b0/b0.mk`` builds it with the
project's flow, the settings in ``b0/settings.tcl`` and A0's pins, and
``signoff/cpm_rx_b0.toml`` signs it off against A0's pins, pin order, outline and ports.

The ID register is the only difference that software can see:

======  ==========  ================  ===============================================
bits    field       A0, A1, A2        B0
======  ==========  ================  ===============================================
31:8    ``'CPM'``   ``0x43504D``      ``0x43504D``
7:4     revision    0                 1, from the tie cells ``u_cfg.u_revision_tie_0``
                                      (high) to ``u_cfg.u_revision_tie_3`` (low)
3:0     lanes       3                 3
31:0    ID          ``0x43504D03``    ``0x43504D13``
======  ==========  ================  ===============================================

Each revision bit has a tie cell and a net of its own, kept through placement and repair,
so that a metal-only respin of B0 can change the revision by moving a bit's load to the
other tie.

Power
~~~~~

Sign-off holds B0 to at most 150 mW and 44,250 nJ on the sustained workload at the typical
corner (six 512-symbol bursts at eight iterations, two a lane, 295.1 us). On that run A2
draws 190.11 mW and 56,103 nJ by sign-off's power check on its layout
(``signoff run signoff/cpm_rx_a2.toml --only power``, run r13), so B0 has about 40 mW to
find. The energy limit is 150 mW over A2's run time. It keeps a design from meeting the
power goal by decoding more slowly.

``python3 scripts/power_table.py build/signoff/a2_power/power/instances.tsv`` (about 10 s)
splits sign-off's power of each instance by unit and by class. It reads the run's netlist,
its pin activity and the kit's typical Liberty. Flops, macros and kept cells carry their
unit in their names. Synthesis names every other cell flat, so each logic cell and buffer
is shared among the units that its output reaches, and each clock buffer among the units in
proportion to the clock pins below it. The totals agree with sign-off's to within 0.01 mW.
A2 by unit, the three lanes added up, in mW:

====================  ==========  =========  ==========  =====  =====  ======
unit                  flop clock  flop data  clock tree  SRAM   logic   total
====================  ==========  =========  ==========  =====  =====  ======
filter                     17.50       0.15        7.15          0.58   25.39
burst records               5.43       0.02        2.34          0.01    7.80
lane control                0.88       0.14        0.54          0.12    1.68
inner SISO                 28.97      14.51       11.16         19.00   73.64
outer SISO                 13.52       3.58        5.01          3.66   25.77
decision register           7.64       0.36        2.93          0.26   11.19
observation buffers         1.88       0.03        0.81   1.99   0.15    4.86
metric store                0.97       0.54        0.45  18.20   0.99   21.15
LLR stores                  0.48       0.10        0.40   3.53   0.71    5.22
spare cells                 1.42       0.06        0.72          0.02    2.21
dispatcher snapshots        3.39       0.00        1.32          0.00    4.71
dispatcher                  0.95       0.02        0.53          0.01    1.51
register settings           1.65       0.00        0.61          0.00    2.26
register counters           0.75       0.00        0.28          0.00    1.03
register port               0.35       0.00        0.18          0.00    0.54
output unit                 0.67       0.01        0.38          0.04    1.10
resets                      0.02       0.00        0.02          0.00    0.04
--------------------  ----------  ---------  ----------  -----  -----  ------
total                      86.47      19.52       34.86  23.71  25.54  190.11
====================  ==========  =========  ==========  =====  =====  ======

The burst records are the registers of ``lane_ctrl`` that hold each buffer's
configuration, sequence number, error flag and count, and the descriptor. The dispatcher
snapshots are the configuration and sequence copies in the skid buffer, the stage register
and the lane register. Logic includes 3.54 mW of repair, hold and scan-enable buffers. The
lanes draw 60.05, 59.92 and 58.92 mW and the top units 11.21 mW, and the spread between
lanes lies mostly in lane 2's inner SISO, 0.8 mW below the other two.

The split of a flop's power between its clock pin and its data is an estimate. Every flop
is an ``sg13g2_sdfrbpq_1`` or ``_2``, and we charge each of its clock cycles 0.0431 pJ, the
energy that sign-off's timer books for the held states. That is twice the Liberty's
0.0215 pJ, because the timer adds the pin's unconditional group to the conditional one. The
3,266 flops whose D and Q never toggle in the run draw 0.0428 pJ a cycle, which bears the
timer's figure out. Clock pins and tree together are 121 mW, and they scale with the
cycles in which each clock runs. A lane holds a burst from its first sample to its last
output word, so each lane clock runs 93.3% of the run, and behind it every register sees
every edge, whether it loads or not. The 15,576 lane flops cost 78 mW at their clock pins
alone.

``make unit_activity`` runs the workload on A2's RTL in the simulator with counters bound
into the units and macros (``tests/pins/activity_cpm_rx_tb.sv``) and prints each count as a
share of the run's 36,889 ``clk`` cycles. A register loads in a cycle in which its enable is
true, or, in a pipeline without enables, in which a token is in flight. The lanes count
alike, except for lane 2's filter, whose last burst arrives at two samples in three cycles.

=====================  =========  ============  ==========================================
unit                   registers  clock runs    registers load
=====================  =========  ============  ==========================================
filter                 1,186      93.3%         5.6% (lane 2: 7.0%), samples arriving or
                                                work in flight
burst records          365        93.3%         0.02%, at first sample, end, loaded report
                                                and completion of two bursts
inner SISO             1,936      93.3%         45.3%, inner passes
outer SISO             905        93.3%         45.1%, outer passes
decision register      512        93.3%         22.2%, 8,192 shifts
dispatcher snapshots   632        100%          0.03%, 12 cycles
register settings      307        100%          0.02%, 7 cycles
register counters      140        100%          0.03%, 12 cycles
output unit            132        100%          0.3%, 108 cycles
=====================  =========  ============  ==========================================

The SRAMs draw access energy alone. The typical Liberty puts a macro's energy on its clock
pin, chosen by the enables at the rising edge, and a clock edge without an access costs
nothing. The accesses below are those of one lane in the run (each observation buffer
takes one burst):

=====================  ========  =======  ==========  =========
macro                  write     read     writes      reads
=====================  ========  =======  ==========  =========
``obs0``, ``obs1``     63.4 pJ   49.6 pJ  256 each    8,192 each
``metric``             80.0 pJ   68.9 pJ  16,384      16,384
``llr_io``             23.5 pJ   19.6 pJ  8,192       16,384
``llr_oi``             23.5 pJ   19.6 pJ  8,192       14,336
=====================  ========  =======  ==========  =========

That is 14.5 mW a lane and 43.4 mW for the block. Sign-off books 23.71 mW, because its
timer weighs each condition of the table by the product of the pins' duty cycles, as if the
enables were independent, whereas in the wrappers a write or read enable implies the macro
enable. Either way the macro power follows the accesses. Every enabled cycle is a write or
a read, and every read is used, so gating the macros' clocks would save only their pins'
share of the tree. B0 leaves the macros on the lane clock. The one lever left is fewer
accesses. Half of the observation reads fetch the word that the read before fetched, and
holding that word would be worth 1.4 mW a lane by the Liberty (0.3 mW by sign-off), which
B0 does not take.

The saving of a gate is the clock-pin and tree power of the registers behind it, times the
share of the lane clock's cycles (at the top, of all cycles) in which the gate stays shut.
The shares come from the enables counted on A2's RTL. B0's RTL on A2's testbench
(``make unit_activity_b0 ACTIVITY_B0_TB=build/a2/tb``) opens each gate in those cycles. The
tree below each gate is the part of A2's tree that the table above gives to its registers.

===================  =======================  ==========  ==========  ===========  =======
gate                 registers                clock pins  clock tree  open         saving
                                              (mW)        (mW)                     (mW)
===================  =======================  ==========  ==========  ===========  =======
filter               1,186 a lane                  17.50        7.15  5.6 to 7.0%    23.04
record               365 a lane                     5.43        2.34  0.02%           7.77
inner SISO           2,080 a lane, 144 of          31.10       12.18  45.3%          22.25
                     them capture flops
outer SISO           921 a lane, 16 of them        13.76        5.21  45.1%           9.80
                     capture flops
decision register    512 a lane                     7.64        2.93  22.2%           8.06
snapshot             632                            3.39        1.32  0.03%           4.71
register settings    307                            1.65        0.61  0.07%           2.26
register counters    140                            0.75        0.28  0.08%           1.03
-------------------  -----------------------  ----------  ----------  -----------  -------
total                                              81.21       32.03                 78.92
===================  =======================  ==========  ==========  ===========  =======

The register gates' shares include the cycles of the power-up reset, in which they run
too. The filter gate gives the most for its size, because the filter works about 1,040
cycles a burst and idles through the 16,600 cycles of decoding. The SISO gates halve their
units' clock power, since a lane alternates between inner and outer passes. The gates,
their enables and the root buffers that reach them cost about 0.3 mW. One saving is left
out of the table. In A2 the metric store's read data pass through both SISOs' first stages
in every backward pass, so the idle SISO's pipeline and max trees toggle as well, and B0
stops that with the clock.

B0 should therefore draw about 190.1 - 78.9 + 0.3 = 111.5 mW, or 32,900 nJ, which meets
both limits with 38 mW to spare. With the Liberty's clock-pin energy in place of the
timer's (``--liberty-energy``), the gates still save 51.0 mW. Sign-off's power check on
B0's final layout gives the figures below, beside A2's (run r13; B0's first full layout,
before its pins were copied from A0, gave 101.29 mW). The script with ``--after``
and B0's ``instances.tsv`` prints the unit rows.

====================================  ============  ============
figure                                A2 (run r13)  B0 (run r13)
====================================  ============  ============
power (mW)                                  190.11        103.14
workload energy (nJ)                        56,103        30,437
clock (mW)                                   34.86         15.34
sequential (mW)                             105.99         46.65
combinational (mW)                           25.54         17.51
macro (mW)                                   23.71         23.64
workload (ns)                              295,113       295,113
lane cycles                                 16,681        16,681
filter (mW)                                  25.39          2.96
burst records (mW)                            7.80          0.12
inner SISO (mW)                              73.64         41.06
outer SISO (mW)                              25.77         16.53
decision register (mW)                       11.19          4.42
dispatcher snapshots (mW)                     4.71          0.04
register settings and counters (mW)           3.29          0.07
====================================  ============  ============

The workload takes as long as on A2, since the lanes need the same cycles. Each gated unit
falls by close to the saving estimated for its gate, except the inner SISO, which falls by
half as much again. That is the toggling that the estimate left out.

Clock gates
~~~~~~~~~~~

Each gate is a ``clock_gate`` (``sg13g2_slgcp_1``) on the root clock, and its enable is
high only in cycles in which a register behind it can change. A lane's unit gates stand
beside its lane gate, not below it, so that every gated flop sits one gate deep in the
tree. Each unit enable implies the lane enable. The lane gates are A0's and stay as they
were (see "Clocks, resets and modes"). The first six gates below are in each lane
(``gen_lane[L].u_lane``), the last three at the top.

==================================  =========================================  ==============================
gate                                enable                                     clocks
==================================  =========================================  ==============================
``u_clock_gate`` (A0)               ``wake | busy``                            lane control, the macros, the
                                                                               metric store's capture flops
``u_filter_gate``                   a sample or an end arriving, or work in    ``laurent_filter``
                                    the filter (queue, flush, window, stages,
                                    write, loaded report)
``u_record_gate``                   ``record_load``: first sample, end,        the burst records
                                    loaded report or burst complete
``u_inner_gate``                    ``decoding & ~pass[1]``                    ``inner_siso``, the capture
                                                                               flops of ``obs0``, ``obs1``
                                                                               and ``llr_oi``
``u_outer_gate``                    ``decoding & pass[1] & ~pass_waiting``     ``outer_siso``, the capture
                                                                               flops of ``llr_io``
``u_decision_gate``                 ``decision_valid | alignment_shift``       ``decision_reg``
``u_dispatcher.u_snapshot_gate``    a first sample in the port register, the   the configuration and
                                    stage register or the second skid entry,   sequence copies
                                    or at the head of the skid buffer with a
                                    lane free to take it
``u_cfg.u_settings_gate``           a write, the cycle after a commit, or the  staging and active sets
                                    core reset
``u_cfg.u_counter_gate``            a count, or the core reset                 the four counters
==================================  =========================================  ==============================

``pass_waiting`` is ``pending & ~pass_start``. It keeps the outer gate shut while an outer
backward pass waits for the output unit to take the previous burst. The snapshot gate stays
shut in the same way while a first sample waits at the head of the skid buffer for a free
lane.

A gate may stop its unit only where stopping changes nothing. The registers of the filter,
the records, the decision register, the snapshots, the settings and the counters load only
under the conditions of their enables, so with the enable low no register would change
anyway. The SISOs' pipelines have no enables and move in every cycle. Their gates stay open
until the ``pass_done`` of their last pass, when the pipeline is empty, and the next pass's
first token restarts every register without an enable before any of them is read. The
recursion register, for example, loads the start vector with that token.

Every enable comes from registers through a few gates. The latch of ``sg13g2_slgcp_1``
takes its enable while ``clk`` is low and must hold it at the rising edge at its own clock
pin. The gates stand near the root, and in B0's clock tree the lane gate, for example, sees
that edge 1.0 to 1.4 ns before the flops at the leaves that launch its enable, so the
enable path has only the rest of the period. Each gate's test enable is ``scan_en``, as on the lane gates, so that
every flop is clocked in shift mode. No gate and no enable lies in an add-compare-select
loop. The gates clock the loops' registers, and the loops themselves are A2's.

The settings and counter gates also run while the core reset is held (``~rst_n`` in their
enables). The flops' asynchronous reset needs no clock, but the simulator applies the
reset values only at clock edges, and the register file must read its reset values after
a core reset.

Gate activity
~~~~~~~~~~~~~

The open cycles of each gate follow from the decode schedule. A pass of ``M`` steps costs
``M + P`` cycles, where ``P`` counts the pipeline from the last token to ``pass_done`` and
the cycle in which the next pass starts. ``P`` is 9 for the inner forward pass, 12 for the
inner backward pass, 6 for the outer forward pass and 10 for the outer backward pass. The
table gives the open cycles of one burst of ``N`` symbols and ``I`` iterations and the
bound to which the check holds each gate.

=========  ============================  =========  ========================================
gate       open cycles a burst           N = 512,   bound of the check
                                         I = 8
=========  ============================  =========  ========================================
filter     ``2N + 14``                   1,038      over a lane's run, at least ``2N + 6`` a
                                                    burst plus 8 and at most each burst's
                                                    input span plus 15, shut after a loaded
                                                    report until the next input and from 22
                                                    cycles after the lane's last input
record     4                             4          open in the cycles of the four events
inner      ``I (2N + 21)``               8,360      exactly this
outer      ``1040 I``                    8,320      exactly this
decision   ``I N``, plus ``512 - N`` if  4,096      exactly this
           ``I > 1``
snapshot   2                             2          open only while a first sample is on its
                                                    way from the port to its lane, and at
                                                    least once a burst
settings   1 a write, 1 more a commit    none       exactly this
counter    1 a count                     2          from the largest of the four counts to
                                                    their sum
=========  ============================  =========  ========================================

The filter takes ``2N`` samples, six flush samples for the window of symbol ``N - 1``, one
cycle in the sample queue and seven more until the last products are written and the
loaded report leaves. An odd count has one sample less and one flush sample more. The
inner gate runs from the start of the inner forward pass to the ``pass_done`` of the inner
backward pass, and the outer gate likewise over the two outer passes. The decision register
shifts once a real step of each outer backward pass, and the ``512 - N`` alignment shifts
of a burst of two or more iterations come on top. The SISO and decision gates must also
stay shut while the lane holds no burst. An outer backward pass that waits for the output
unit keeps its gate shut, so the outer count is exact under output stalls as well. On the
workload run, where each lane decodes two bursts of the table's size, the decoding gates
open twice the table's values.

``make b0_gate_check`` binds a probe to every clock gate and every lane around B0's
testbench (``tests/pins/cpm_rx_b0_gates_tb.sv``, with the bounds in
``tests/pins/b0_gate_bounds.svh``) and runs eight of the bench's runs in the simulator:
workload, random, stalls, commits, malformed, iterations, fullscale and regs. It stands
outside sign-off, whose testbench stays at the ports (see "Pin checks"). The runs with a
core reset after power-up are left out, because the reset cuts bursts short. A burst's
``N`` and ``I`` come from its descriptor at ``dec_desc``, and its window closes when the
lane releases its buffer. The other events are taken at the ports and at the lane's
interfaces, never from an enable, so a fault in an enable cannot move its own bound.

``make test_b0_gate_check`` builds two faulty copies of B0's RTL and requires the workload
run to fail with the gate named. ``b0/faults/gate_open.patch`` holds lane 1's inner gate
open, which the bench passes. ``b0/faults/gate_closed.patch`` holds lane 0's decision gate
shut, which fails the bench as well.

Floorplan of B0
~~~~~~~~~~~~~~~

B0 is placed and routed anew on A0's outline with A0's pins, and it follows A0's
floorplan (see "Floorplan") but for the changes below.

- Each SISO's token pipeline (the registers ``stage_*``, ``start`` and ``forward_start``,
  117 in the inner SISO and 132 in the outer) is held within 100 um of its recursion by a
  placement region (``flow/siso_control.tcl``). The region is centred on the recursion's
  registers as the first global placement leaves them, and the cells are then placed
  again. In A2 and in B0's first layout the pipeline sat 1.0 to 1.2 mm from its recursion.
  It runs from lane control, which the configuration bus holds in the west strip, to the
  add-compare-select, and the placer spread it along the way.
- Metal3 keeps back 0.30 of its tracks in global routing instead of 0.35. With the SISO
  control at its recursion, lane 1's outer datapath needed one Metal3 track more than its
  gcell had in front of the lane's inner-to-outer LLR store.
- Each lane has a spare group at the inner recursion, one at the outer recursion and one at
  its decision register. Each group's spare flops are clocked by its unit's gate, so that a
  metal fix in the unit finds flops on the unit's clock. The groups spread over the rest of
  the core keep their flops on the lane gate.

The macro rows stand where A0's do, with 30 um gaps, so that B0's supply pins match A0's.
At B0's first global route lane 2's observation gap carried one wire more than its tracks,
and 40 um gaps cleared it. With the first two changes above the route also ends without
overflow at 30 um, so the gaps went back to A0's.

Revision C0
-----------

C0 is a full-layer speed grade that replaces B0 in the chip. It keeps B0's pins, outline,
port list, fifteen macros, function and power budget, and it runs ``clk`` at 7.2 ns
(139 MHz) instead of 8.0 ns. At B0's 16,681 cycles a lane takes a 512-symbol burst through
eight iterations in 120.1 us instead of 133.4 us. ``reg_clk`` stays at 20 ns, both clocks
stay at 40 ns in shift mode, and the uncertainties and port budgets stay as they were in
nanoseconds, because the budgets are the delays of the buses outside the block.

C0's RTL in ``c0/rtl`` is a full copy of B0's RTL. It differs in two places: the ID
register's revision field, and a copy of lane control's ``decode_buffer`` register
(``obs_select``) that steers the observation buffers' read data into the inner SISO (see
"Timing at 7.2 ns"). ``c0/c0.mk`` builds C0 with the project's flow, the settings in
``c0/settings.tcl``, the constraints in ``constraints/c0`` and A0's pins, and
``signoff/cpm_rx_c0.toml`` signs it off against A0's pins, pin order, outline and ports.

======  ==========  ================  =========  ===============================================
bits    field       A0, A1, A2        B0         C0
======  ==========  ================  =========  ===============================================
31:8    ``'CPM'``   ``0x43504D``      same       same
7:4     revision    0                 1          2, from the tie cells ``u_cfg.u_revision_tie_1``
                                                 (high) and ``_0``, ``_2``, ``_3`` (low)
3:0     lanes       3                 3          3
31:0    ID          ``0x43504D03``    ``...13``  ``0x43504D23``
======  ==========  ================  =========  ===============================================

No register stage was added, so the turnaround ``P`` of every pass, the decode schedule of
"Decode schedule" and every figure that follows from them are B0's. The workload's lane
cycles stay 16,681, and the lane time is 16,681 x 7.2 ns = 120.1 us against the limit of
125 us (17,361 cycles).

Timing at 7.2 ns
~~~~~~~~~~~~~~~~

``make c0_timing_table`` times B0's routed layout as sign-off times C0: a copy of C0's
sign-off configuration pointed at B0's files runs ``signoff run --only slack`` with an
output folder of its own, and ``scripts/timing_classes.tcl`` groups the endpoints by class
of path in the flow's timer, setup at the slow corner and hold at the fast corner, in the
functional mode and in shift mode (about 8 minutes). Sign-off read B0 at 7.2 ns as
-0.216 ns of setup on 276 of 35,309 endpoints, -21.11 ns in all, and +0.108 ns of hold.
The flow's timer found the same 276 endpoints:

======================  =====  ========  =========  ==============================================
class                   ends   WNS (ns)  TNS (ns)   worst path
======================  =====  ========  =========  ==============================================
lane control into the   12     -0.218    -1.859     ``u_lane_ctrl.decode_buffer`` to
inner SISO                                          ``u_inner.input_projection``, 19 cells. The
                                                    select of the 64-bit observation word is
                                                    driven by an ``a22oi_1`` into 140 fF (1.51 ns)
                                                    and a ``nand2_1`` (1.10 ns), and the lane
                                                    gate's flop is clocked 0.23 ns after the
                                                    inner gate's.
``llr_io`` reads        48     -0.203    -4.971     ``B_DOUT`` in 6.73 ns to its capture flop;
                                                    the macro is clocked 0.16 ns after the flop
``llr_oi`` reads        45     -0.182    -4.727     the same
metric store reads      169    -0.136    -9.597     ``A_DOUT`` in 6.79 ns; the macro is clocked
                                                    0.13 ns after the flop
outer add-compare-      1      -0.027    -0.027     ``state_metric`` to ``state_metric``, 31 cells;
select loop                                         an ``inv_1`` drives 114 fF (0.58 ns)
branch metrics and      1      -0.006    -0.006     ``state_metric`` to the inner SISO's
extrinsic trees                                     ``sum_register``, through three ``buf_1``
                                                    fanout buffers
observation buffer      0      \+        0          (1.2 ns to spare by the plan)
reads, inner loop,
token fan-out, SRAM
inputs, gating checks,
sample interface,
decoded output,
register shell
======================  =====  ========  =========  ==============================================

Hold at the fast corner fails nowhere, in either mode. Each class got the fix below, and
C0's own layout (run r14) gave the figures in the last column, in the flow's timer at the
slow corner.

======================  ================================================  ==========  ==============
class                   fix                                               expected    in C0 (ns)
======================  ================================================  ==========  ==============
lane control into the   ``obs_select``, a copy of ``decode_buffer`` that  +1.5 ns     more than +0.3
inner SISO              lane control loads in the same cycle, placed at
                        the inner SISO by its loads. No cycle is added.
512-word SRAM reads     the clock schedule below, each macro clocked      +0.6 to     +0.182
                        0.4 to 0.75 ns before its capture flops, with     0.8 ns      (``llr_oi``),
                        the read load capped at 10 fF                                 +0.216, +0.261
add-compare-select      synthesis, placement and repair at 7.2 ns from    small       more than +0.3
loops, branch metrics   the first run, with each SISO's control held at
                        its recursion
======================  ================================================  ==========  ==============

In C0 only the 512-word reads come within 0.3 ns (135 endpoints), and the least hold slack
at the fast corner is +0.069 ns in both modes, from lane control into a scan input of the
filter (``make c0_timing_classes TABLE_SLACK=0.3``).
No class took a register stage, so no pass grew longer.

Clock schedule of the 512-word SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 512-word macro (the metric store and both LLR stores of every lane) is clocked early
against the flops that capture its read data, so that the read has more than a cycle. At
the slow corner a read's clock-to-output ``t`` grows with the clock pin's slew and the read
data's load. The slow Liberty gives 6.50 ns for the 512x64 and 6.44 ns for the 512x16 at
0.19 ns and 10 fF, and up to 6.73 ns at the ends of its tables. The layout therefore holds
the clock pin's slew under 0.2 ns, and the layout constraints cap every read data net at
10 fF with its capture flop at the pin (``constraints/c0/layout.sdc``).

With the macro's clock ``L`` ahead of the mean of its capture flops, the read's setup slack
at the slow corner is about ::

    7.2 + L - 1.05 t - 0.34 - 0.25 - d

for the capture flop's setup of 0.30 to 0.34 ns, the uncertainty of 0.25 ns and the 5%
derates on the two branches below their common point, ``d``, about 0.1 ns for branches of
1 ns. At ``t`` = 6.50 ns this is ``L - 0.32`` ns, so ``L`` must be at least 0.40 ns to
leave 0.08 ns. The lead comes out of the macro's inputs. Address and data have 0.2 to
0.9 ns of negative setup, and ``*_MEN`` and ``*_WEN`` need 0.30 to 0.85 ns, so at a lead of
0.75 ns an enable from a flop in front of the macro still has 7.2 - 0.25 - 0.85 - 0.75 =
5.35 ns. The window is therefore 0.40 to 0.75 ns at the slow corner. At the fast corner
the tree's delays are about 0.45 of the slow ones, so the same schedule gives 0.15 to
0.45 ns there, and the capture flops' hold, against a fast clock-to-output of 2.29 ns,
keeps more than 1.5 ns.

``flow/macro_schedule.tcl`` finds the clock pins of every macro of the two masters and asks
the tree for an arrival 0.55 ns ahead of the clock's latency. The tree builds that as skew
and removes the request, and the routed layout has leads of 0.41 to 0.61 ns. The lead
raises the tree's mean insertion by about as much as it is asked for, because the macros
hang behind the lane gate, which the root reaches no earlier than about 1.2 ns, and the
flops are then balanced to the macros' arrival plus the lead. A request of 0.60 ns (run
r14) raised the mean insertion by 0.15 ns and left the sample inputs, whose budget counts
from the mean, with 0.03 ns, so the request stays at 0.55 ns. ``make check_clocks`` with C0's window
(``C0_MACRO_SCHEDULE`` in ``c0/c0.mk``) measures each macro's read clock against the mean
of its capture flops at both corners, with the clock slew and the read data load, and
``make test_check_clock_schedule`` hangs every macro on the leaf net of one of its capture
flops, which must fail for all nine. The read's own setup is judged by sign-off's timing.

Gate activity of C0
~~~~~~~~~~~~~~~~~~~

C0's gates are B0's, and so are their enables and their open cycles (see "Gate activity").
Each turnaround is the stage that raises ``pass_done`` plus two cycles, the SISO's
``pass_done`` register and lane control's ``pending`` register:

===============  ====================  ==========
pass             stage of pass_done    turnaround
===============  ====================  ==========
inner forward    7                     9
inner backward   10                    12
outer forward    4                     6
outer backward   8                     10
===============  ====================  ==========

A stage added to a pass would raise the stage of its ``pass_done`` by one, and the bounds
below would follow from the new turnaround (``tests/pins/c0_gate_bounds.svh`` holds them as
constants of the pipeline). ``make c0_gate_check`` binds the probes of C0's own check
(``tests/pins/cpm_rx_c0_gates_tb.sv``) around C0's testbench and runs all twelve of the
bench's runs at 7.2 ns, three at a time (about 40 s). It closes three gaps of B0's check:

- The runs with a core reset after power-up (``reset_core``, ``reset_both``, ``a2``) and
  ``reset_reg`` are covered. At the first cycle of a core reset every open window is closed
  and judged as a cut burst, every gate but the settings and counter gates must be shut for
  the length of the reset, and those two must be open.
- The filter and record gates are held to each burst's bounds, not to a total of the run.
  A burst's ``N`` comes from the filter's loaded report and its ``I`` from the
  configuration that came with its first sample.
- The settings and counter gates are exact in every cycle, from the core's register access
  and the four counter pulses, and the snapshot gate is held to each first sample's way from
  the port to its lane.

============  ====================================================  ==========================
gate          open cycles                                           bound
============  ====================================================  ==========================
lane          every cycle in which the lane holds a burst or        exact in each cycle
              decisions, and the cycle before a first sample
filter        each input cycle, then a tail of 14 cycles (15 for    exact for a burst without
              an odd count), plus the previous burst's flush if it  input gaps, else a range
              was still running                                     (gaps may or may not hold
                                                                    work)
record        the four events of a burst (three for a burst of one  exact per burst
              sample)
inner         ``I (2N + 21)``                                       exact per burst
outer         ``1040 I``                                            exact per burst
decision      ``I N``, plus ``512 - N`` if ``I > 1``                exact per burst
snapshot      2 for a first sample that reaches its lane three      exact, else 3 to its
              cycles after the port                                 journey less one
settings      the cycle of a write, the cycle after a commit, and   exact in each cycle
              every cycle of a core reset
counter       every cycle with a count, and every cycle of a core   exact in each cycle
              reset
cut burst     up to the full bound of its kind, nothing after the   range
              reset
============  ====================================================  ==========================

``make test_c0_gate_check`` applies five faults to copies of C0's RTL (``c0/faults``) and
requires a message that names the gate: B0's two (lane 1's inner gate held open, which the
bench alone passes, and lane 0's decision gate held shut), lane 2's decision gate open
during a core reset, lane 0's filter gate open in the cycle of each burst complete, and the
settings gate open in register reads. The last two are also caught by checks of B0's kind,
so they show that the new per-burst and per-access checks fire, but not that only they can
find such a fault. The check leaves out scan shift and the netlist, bounds a cut burst by
its whole burst, and takes the lane, settings and counter events from interface signals, so
a fault on those interfaces is left to the testbench.

Floorplan and clock tree of C0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0 keeps B0's floorplan (see "Floorplan of B0"), A0's pins and macro rows, and B0's routing
settings, with two changes:

- Each SISO control box is fitted to its registers at a fill of 0.6
  (``siso_control_density``), a square of 111 um for the inner SISO's 117 registers and
  118 um for the outer's 132, where B0's were 200 um squares filled to 19 to 21%. The
  placer still keeps other cells out of a box, so each now holds about 5,000 um2 of free
  area instead of 32,000 (``doc/c0_units.png``).
- Each grid group of spare cells hangs its two flops on the gate of its lane whose flops are
  nearest (``spare_grid_gates``), lane, filter, record, inner, outer or decision gate, so
  that no gate's tree spans the lane for its spares. In B0 the lane gate reached spare flops
  from 0.08 to 2.88 mm across the die.

The clock tree is built by the layout tool as in B0, with the SRAM schedule above. Its
figures beside B0's, both from the routed layouts (run r14 for C0, run r13 for B0):

==========================  =========  =========
item                        B0         C0
==========================  =========  =========
clock gates                 21         21
tree buffers and inverters  3,023      3,155
clock wire (mm)             398        382
``clk`` mean insertion,     2.354      2.414
slow corner (ns)
``clk`` spread of the       0.29       0.69, from the early
registers, slow (ns)                   macros at 1.88 ns
==========================  =========  =========

The mean insertion misses the aim of A2's 2.03 ns. The root reaches the lane gates at
about 1.2 ns, each gate cell (``sg13g2_slgcp_1``, the kit's only clock gate with a test
enable) adds 0.29 ns, the largest unit trees (2,100 flops behind an inner gate) take 0.9 ns
below it, and the tree balances the flops to the 512-word macros' arrival behind the lane
gate plus their lead.

Mutants of C0
~~~~~~~~~~~~~

Sign-off's mutant check on C0's RTL, run before the layout, catches 28 of 30 mutants and 20
of 20 of the control logic. The two survivors are B0's (see "Mutants"), and each now has a
check of its own (``make c0_survivor_checks``):

- The inner SISO's ``stage_valid[7]`` stuck at 1 in ``pass_done`` is proved equal to C0's
  inner SISO by the equivalence checker, module by module, under the lane's token rule that
  ``tok_last`` comes only with ``tok_valid`` (``make c0_pass_done_proof``, about 25 s). A
  wrapper (``tests/survivors/inner_siso_tokens.sv``) applies the rule. Without it the
  checker finds a difference, after a cycle with ``tok_last`` high and ``tok_valid`` low,
  which lane control never gives. The rule itself is watched at every inner clock edge of
  all thirteen runs of the SRAM access check below, and was never broken (251,792 edges),
  but it is not proved at the lane level, where the proof gave no answer in 23 minutes.
  ``make test_c0_pass_done_proof`` runs the same job on a copy with ``stage_last[7]`` stuck
  at 1, which must end in a difference at ``pass_done``.
- The outer SISO's ``stage_valid`` left out of its reset is caught at the SRAM pins
  (``make c0_write_check``, ``tests/pins/cpm_rx_c0_writes_tb.sv``). Every enable at a
  lane's seven macros must match a real token issued since the last core reset, in the
  cycle its pipeline gives, and each pass is counted against the schedule: an inner forward
  pass reads each observation word once and writes ``N`` metric words, an inner backward
  pass reads ``N`` metric words and writes ``N`` inner-to-outer LLRs, and the outer passes
  do the same in their stores, with ``N`` real steps among their 512 raw ones. The a-priori
  reads of the inner SISO are ``N`` a pass from the second iteration on, and none in the
  first. ``make test_c0_write_check`` builds the survivor itself, which fails the
  ``reset_core`` run with a metric store write that no real token asks for, while the
  testbench alone passes it. The check runs on the RTL in ``reset_core``, ``reset_both`` and
  ``workload``, and counts passes cut short by a reset only cycle by cycle.

Power of C0
~~~~~~~~~~~

Sign-off holds C0 to at most 150 mW and 39,800 nJ on the sustained workload at the typical
corner, run at 7.2 ns (36,889 cycles, 265.6 us). The energy bound is 150 mW over that run,
because the workload's dynamic energy does not depend on the period and B0's bound would
allow 166.6 mW here. ``python3 scripts/power_table.py`` on B0's and C0's sign-off power runs
(``--after``) gives, in mW:

====================  ======  ======  ======
unit or class         B0      C0      change
====================  ======  ======  ======
inner SISO            41.06   44.62   +3.56
outer SISO            16.53   18.16   +1.63
metric store          21.31   23.53   +2.22
filter                2.96    3.28    +0.33
decision register     4.42    4.86    +0.44
spare cells           3.13    0.69    -2.44
other units           13.73   15.73   +2.00
flop clock pins       29.97   32.39   +2.42
clock tree            15.34   14.73   -0.61
SRAM macros           23.64   26.26   +2.62
total (sign-off)      103.14  110.87  +7.73
====================  ======  ======  ======

The same work in 10% less time raises the power by about 11%, and C0 comes to 7.5% more
than B0, because its clock tree draws less. The tree's leaf buffers fall from 9.46 to
7.08 mW, and the spare flops of the grid, which B0 clocked on the lane gate for 93% of the
run, now run only with their units.

Revision D0
-----------

D0 is a derivative of C0 for a payload with fewer return-link carriers: two lanes in a die
of about two thirds of C0's. Each lane is C0's lane, with C0's function, decode schedule
and turnaround, and ``clk`` stays at 7.2 ns with C0's uncertainties and port budgets in
both modes. The port list is A0's, every pin stays on A0's edge and in A0's order along it,
and the block keeps ten macros, five a lane. It decodes two bursts at a time, about 16,650
bursts of 512 symbols a second at eight iterations against C0's 24,980, and a lane still
takes a burst in 16,681 cycles, 120.1 us.

D0's RTL in ``d0/rtl`` is a full copy of C0's RTL. It differs in two places: the top's
``LANES`` is 2, and the ID register's tie cell ``u_cfg.u_revision_tie_0`` is a high tie, so
the revision field reads 3 and the ID 0x43504D32. With two lanes each lane's descriptor
carries 0 or 1 in its lane field, so ``dec_desc[15]`` always reads 0, and STATUS has two
lane-busy bits. Synthesis keeps the output unit's register for ``dec_desc[15]``, which loads
0, so the port is driven by a register and not by a tie. ``d0/d0.mk`` builds D0 with the
project's flow, the settings in ``d0/settings.tcl``, C0's constraints and A0's pin order,
and ``signoff/cpm_rx_d0.toml`` signs it off against A0's pin order and ports.

Floorplan of D0
~~~~~~~~~~~~~~~

The outline comes from D0's netlist at its first synthesis, 78,203 cells, by A0's
derivation (see "Floorplan"). With every flop at its scan size the cells take 1,374,432 um2
(the plan's estimate was 1.39 mm2), and 2% more for spare cells gives 1,401,920 um2. The ten
macros take 1,026,853 um2, so 62% asks for 3,917,376 um2 of core. Two bands of whole rows
at 3:2 give 428 rows of 3.78 um (1,617.84 um, 214 rows a band), and the width is then
rounded to whole sites of 0.48 um: 2,421.60 um, 5,045 sites. The core is 3,917,761 um2 and
61.99% full at the start. With A0's margins the die is 2,444.64 by 1,640.52 um, 4,010,481 um2,
3.6% under the specification's bound of 4,160,000 um2. ``make d0_outline_check`` holds the
floorplan to this: the netlist's cells with the spare share and the macros must fill 62%
within 0.2%, in lane bands of whole rows, and ``make test_d0_outline_check`` builds the
floorplan 5% wider, which must fail.

The bands are 808.92 um high, lane 0 north, with C0's structure: the observation buffers in
a row on each band's north side (R0) and the LLR and metric stores in a row on its south side
(MX), neighbouring rows back to back, with 10 um halos and 30 um gaps. By the LEF widths the
observation row is 1,599 um long and the LLR and metric row 1,650 um. The observation row
starts 300 um into the core, which leaves the west strip for the sample flops, the
dispatcher and the filters, and the LLR and metric row starts 150 um further east, so the
east strip keeps 322 um for the decision registers and the output unit. The channel between
a band's rows is 457 um high against C0's 275 um.

``flow/pins_in_order.tcl`` places the pins from A0's floorplan. It sorts each edge's pins
along the edge, keeps A0's steps between neighbours, and narrows only gaps wider than
20 um where an edge's region is shorter than A0's run. The sample pins are centred on the
die's middle height, the boundary between the bands, where the dispatcher serves both
lanes, and so are the decoded-output pins. The register pins keep A0's places from the
south-west corner, west of the LLR row. The test pins, east of the observation row, keep
A0's distance from the north-east corner, with the two wide gaps between their groups at
0.48 of A0's. The places are in the integration notes ("Revision D0").

The unit picture shows the routed layout (``doc/d0_units.png``, worst setup and hold paths
ringed). Every SISO, store and observation buffer is in its own lane's band, and each inner
SISO spreads over the channel between its band's rows with its recursion beside the reads
that feed it. Three units cross the boundary between the bands towards the units that both
lanes share there: lane 0's lane control (100 of its 430 registers, up to 197 um south)
towards the dispatcher, lane 1's filter (186 of 1,186, up to 242 um north) towards the
dispatcher, and lane 1's decision register (206 of 512, up to 174 um north) towards the
output unit. In all, 493 of D0's 12,246 named lane cells lie outside their own band
(``make d0_lane_bands``), against 2,061 of 18,369 in C0, where lane 1's inner SISO and
lane 0's decision register stood in other bands. Fencing each lane into its band was tried
and stopped the placer, because the placer keeps a region's area for its members alone, so
the top's units and the tree had no rows left (run r16). The crossing units still meet
timing with margin and their spare groups are in reach, so the boundary is not enforced.

The power grid keeps C0's layers, widths and pitches. At two thirds of C0's current over two
thirds of its area the drop stays small: sign-off reads 0.082% on VDD and 0.089% on VSS
(runs r16 and r17).

Clock tree of D0
~~~~~~~~~~~~~~~~

The tree, its gates and the SRAM schedule are C0's (see "Clock schedule of the 512-word
SRAMs"), built by the tree script with a request of 0.55 ns, and the clock check measures
the leads with C0's window and its failing case. On the smaller die the root reaches the
lane gates sooner, so the mean insertion falls below the aim and the leads sit nearer the
middle of the window, although the request is unchanged. Figures from the routed layouts
(run r15 for C0, run r16 for D0):

==============================  ================  ================
item                            C0                D0
==============================  ================  ================
clock gates                     21                15
tree buffers and inverters      3,155             2,226
clock wire (mm)                 382               261
``clk`` mean insertion, slow    2.414 ns          1.945 ns
``clk`` mean insertion, fast    1.089 ns          0.909 ns
registers' spread, slow         0.69 ns           0.61 ns
SRAM leads, slow                0.41 to 0.61 ns   0.48 to 0.55 ns
SRAM leads, fast                0.21 to 0.27 ns   0.21 to 0.25 ns
port registers from the mean    65 ps             51 ps
clock tree power                14.73 mW          10.55 mW
tree power a lane               4.25 to 4.31 mW   4.37 to 4.40 mW
==============================  ================  ================

The smallest lead, 0.476 ns, is 76 ps inside the window's lower edge, against C0's 11 ps.
The tree's power a lane is the root, branches, leaf buffers and gates of each lane's units
(``scripts/power_table.py``), and it is 2.6% above C0's on the workload, because D0's lanes
decode for 95% of their run against 90% of C0's. Over a decoded burst a lane's tree takes
555 nJ against C0's 570 nJ.

Timing of D0
~~~~~~~~~~~~

``make d0_timing_table`` groups the endpoints under 0.3 ns by class of path, on the placed
database with ideal clocks and on the routed one with its parasitics (setup at the slow
corner, hold at the fast corner, functional mode). At placement only the 512-word reads fail,
as in C0 before its schedule: the metric stores at -0.142 ns on 128 endpoints and the LLR
stores at -0.074 ns on 64, which the schedule's lead turns into +0.25 ns and more. The
add-compare-select loops keep more than 0.3 ns at placement and after routing, with one
trellis step a cycle and no added stage. The tightest class after routing is lane
control's ``obs_select`` into the inner SISO at +0.124 ns. Sign-off reads +0.126 ns of
setup and +0.103 ns of hold in both modes (run r16).

==================  =======================  ====================
class               placed, ideal clocks     routed
==================  =======================  ====================
metric reads        -0.142 ns, 128           over 0.3 ns
LLR reads           -0.074 ns, 64            +0.252 ns, 45
inner SISO          +0.270 ns, 2             over 0.3 ns
lane control        over 0.3 ns              +0.124 ns, 10
every other class   over 0.3 ns              over 0.3 ns
==================  =======================  ====================

The paths across the die are shorter than C0's. The sample port's registers stand a median
of 12 um from their pins (at most 163 um), and ``smp_ready``'s register 174 um, against
654 um in C0. The decoded-output registers stand a median of 129 um from the east edge (at
most 324 um), against 190 um (1,234 um) in C0.

Power of D0
~~~~~~~~~~~

Sign-off holds D0 to at most 100 mW and 37,800 nJ on the sustained workload at the typical
corner at 7.2 ns. The workload is C0's six bursts, which two lanes take three at a time: its
last lane starts after two loads of 1,024 cycles, and three bursts of 16,681 cycles and a
tail follow, 52,552 cycles (378.4 us) in the sign-off run against the plan's 52,550. The
energy bound is 100 mW over that run, so a D0 that met the power bound by decoding more
slowly would fail it. ``python3 scripts/power_table.py`` on C0's and D0's sign-off power
runs gives, in mW:

====================  ==============  ==============  ======  ======
unit or class         C0, a lane      D0, a lane      C0      D0
====================  ==============  ==============  ======  ======
inner SISO            14.79 to 14.91  15.33 to 15.37  44.62   30.69
outer SISO            6.01 to 6.10    6.18 to 6.26    18.16   12.44
metric store          7.78 to 7.90    8.58 to 8.65    23.53   17.22
observation buffers   1.36 to 1.37    1.59 to 1.60    4.10    3.19
LLR stores            1.56 to 1.65    1.75 to 1.76    4.82    3.51
decision register     1.60 to 1.64    1.69 to 1.71    4.86    3.40
filter                1.04 to 1.19    1.14 to 1.27    3.28    2.41
lane control          0.75 to 0.85    0.78 to 0.79    2.41    1.57
spare cells           0.18 to 0.28    0.22 to 0.27    0.69    0.50
top units                                             4.20    3.86
total (sign-off)      35.39 to 35.69  37.51 to 37.57  110.87  78.94
====================  ==============  ==============  ======  ======

A lane draws about 5% more than in C0 because it decodes for 95% of the run against 90%,
and the workload's energy is 1.4% over C0's (29,868 against 29,451 nJ), because the top
units, the ungated part of the tree and the leakage run 45% longer. The figures are from
run r16, and the release run r17 gave the same.

Bench and gate activity of D0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0's bench is C0's with a patch of its own (``d0/tb.patch``): two lanes, the ID 0x43504D32,
and output stalls of 1,333 to 8,000 cycles in the ``stalls`` run, two thirds of C0's.
Each output stall ends with every lane handing over the burst it holds, so with two lanes
and C0's stalls the run took 192,810 cycles in a hand run, past its watchdog of 172,745. With the
shorter stalls it takes 118,938 cycles against a limit of 168,745. Every other part of the
bench, its checks, its watchdog and its progress check, is C0's, and all twelve runs pass at
7.2 ns. The workload gives 16,681 lane cycles, as in C0, and runs for 52,552 cycles.

D0's gates, their enables and their turnarounds are C0's, since D0's SISOs and lane control
are C0's files, so the bounds of "Gate activity of C0" hold for each of D0's two lanes.
``make d0_gate_check`` runs D0's copy of the check (``tests/pins/cpm_rx_d0_gates_tb.sv``)
around D0's testbench in all twelve runs at 7.2 ns. In the workload the inner gates are
open for exactly 25,080 cycles a lane and the outer gates 24,960, three bursts each, and the
lane gates for 97% of the run. ``make test_d0_gate_check`` applies C0's five faults to D0's
gates (``d0/faults``), with lane 1's decision gate in place of lane 2's for the fault during a
core reset, and each must fail its run with a message that names the gate.

With two lanes at most six bursts are in the block, so the output order queue of eight never
fills. Coverage shows the terms that follow from a full queue as unreached, the else branch
of the ready count at ``d0/rtl/dispatcher.sv`` lines 400 to 403, and no exclusion was needed:
the runs reach 98.4% of the lines and 96.9% of the branches.

Mutants of D0
~~~~~~~~~~~~~

Sign-off's mutant check on D0's RTL catches 27 of 30 mutants and 20 of 20 of the control
logic. Each of the three survivors has a check of its own (``make d0_survivor_checks``),
each with a failing case that it must fail:

- The inner SISO's ``stage_valid[7]`` stuck at 1 in ``pass_done`` is C0's survivor and is
  proved equal under the lane's token rule as for C0 (``make d0_pass_done_proof``). The
  rule is watched by D0's SRAM access check (``tests/pins/cpm_rx_d0_writes_tb.sv``) at
  62,747 inner clock edges of the ``reset_core``, ``reset_both`` and ``workload`` runs, and
  ``make test_d0_token_check`` shows that a ``tok_last`` held high fails it.
- Lane 1's permutation skip flag (``u_perm_addr.skip``) left out of its reset is new in D0's
  draw. Every reader takes ``tok_skip`` with a valid bit, so two proofs cover it
  (``make d0_skip_proof``): lane control with the mutant equals D0's once ``tok_skip`` is
  qualified by ``outer_valid`` (``tests/survivors/lane_ctrl_skip.sv``), and the outer SISO
  reads ``tok_skip`` only with ``tok_valid`` (``tests/survivors/outer_siso_tokens.sv``). A
  skip flag not loaded at a pass's start, and a forward write without its valid bit, must
  each end in a difference. The lane control proof runs without the checker's rule on
  clears, since the mutant's flag has none to pair with.
- Lane 0's ``llr_oi`` port A clock inverted is new in D0's draw. The pin checks' SRAM clock
  check catches it: ``make d0_llr_clock_check`` builds exactly this fault
  (``d0/faults/llr_oi_clock.patch``), which fails the workload run naming only that port's
  check, while the testbench alone passes it.

As for C0, the token rule is watched in simulation and not proved at the lane level.

Revision E0
-----------

E0 is C0 in a smaller die: the chip's floorplan has a slot of at most 5.23 mm2 for the
three-lane receiver, against C0's 5.884 mm2. Its function in every lane, its three lanes, its
decode schedule and turnaround, ``clk`` at 7.2 ns with C0's uncertainties and port budgets in
both modes, and its port list are C0's. Every pin stays on A0's edge and in A0's order along
it, and the ID register reads 0x43504D43 (revision field 4, lane field 3). The plan derived
its outline from E0's own netlist at 72% starting utilization instead of 62%. That outline
was laid out with four plans, each of which left one or two gcells over the router's adjusted
capacity after the clock tree, so the start stepped down by whole rows to 69.88%, the
lowest figure whose die stays within the bound (see "Floorplan of E0").

E0's RTL in ``e0/rtl`` is a full copy of C0's RTL. It differs in two tie cells of the ID
register: ``u_cfg.u_revision_tie_1`` is a low tie and ``u_cfg.u_revision_tie_2`` a high tie,
so the revision field reads 4. ``e0/e0.mk`` builds E0 with the project's flow, the settings
in ``e0/settings.tcl``, C0's constraints and A0's pin order, and ``signoff/cpm_rx_e0.toml``
signs it off against A0's pin order and ports.

Floorplan of E0
~~~~~~~~~~~~~~~

The outline comes from E0's netlist at its first synthesis, 114,684 cells, by A0's
derivation (see "Floorplan"). With every flop at its scan size the cells take 1,999,436 um2,
and 2% more for spare cells gives 2,039,425 um2. The fifteen macros take 1,540,280 um2, so
72% asks for 4,971,812 um2 of core. At 3:2 that is 1,820.6 um high, 481.6 rows of 3.78 um;
three bands of whole rows give 483 rows (1,825.74 um, 161 rows a band), and the width is
then rounded to whole sites of 0.48 um: 2,723.04 um, 5,673 sites. That core is 72.00% full
at the start, and with A0's margins its die is 2,746.08 by 1,848.42 um, 5,075,909 um2.

Four layouts of that outline (run r18) each stopped before detailed routing, because the
global route after the clock tree left gcells over the adjusted capacity, one or two tracks
of Metal2 or Metal3 in each, all with free tracks behind the layer adjustments:

===================================  =========  ==============  ==================================
plan at 72%                          setup at   gcells over     where
                                     the tree   after the tree
===================================  =========  ==============  ==================================
1, C0's plan                         +0.242 ns  1 (Metal2)      gap between lane 1's metric and
                                                                ``llr_io`` stores
2, lane bands, edge flops, mouths    +0.146 ns  2 (Metal3)      lane 1's decision register box
                                                                under lane 0's ``llr_io``; lane
                                                                0's obs1 mouth
3, as 2, boxes at 0.45, mouths 15    +0.071 ns  6 (Metal3)      east ends of the LLR rows
um
4, as 2, placement for routability   -0.095 ns  2 (Metal3)      east ends of lane 0's LLR row and
                                                                lane 1's band
===================================  =========  ==============  ==================================

Each crowded place is where the east strip meets the band boundaries and the LLR rows' east
ends: the decision registers, the outer SISOs, lane 1's inner SISO, the output unit and the
decoded-output registers all stand in the strip east of the rows, 443 um wide at 72%
against C0's 592 um. As the specification's rule on overflow asks (design review E3), the
start then steps down by whole rows to the lowest figure whose die stays within
5,230,000 um2: three bands of 163 rows (1,848.42 um) and the widest core in whole sites that
the bound then allows, 2,771.52 um (5,774 sites). The core is 5,122,933 um2 and 69.88% full
at the start, and with A0's margins the die is 2,794.56 by 1,871.10 um, 5,228,900 um2, under
the bound by 1,100 um2. The extra 48 um of width all go to the east strip (491 um).
``make e0_outline_check`` holds the floorplan to this: the netlist's cells with the spare
share and the macros must fill E0's ``start_utilization`` of 70% within 0.2%, in lane bands
of whole rows, and ``make test_e0_outline_check`` builds the floorplan 5% wider, which must
fail. The project's floorplan check reads the same figure from E0's settings.

The bands are 616.14 um high, lane 0 north, with C0's structure: the observation buffers in
a row on each band's north side (R0) and the LLR and metric stores in a row on its south side
(MX), pins facing the band, neighbouring rows back to back, 10 um halos and 30 um gaps. The
observation row starts 300 um into the core and the LLR and metric row 330 um further east,
which leaves a west strip of 300 um for the sample flops, the dispatcher centred on the
sample pins and the three filters, and an east strip of 491 um for the decision registers,
the outer SISOs, the output unit and the decoded-output registers. The channel between a
band's rows is about 265 um high (C0: about 295).

E0 adds four means to C0's placement, each set in ``e0/settings.tcl`` and taken by the flow
only where a revision's settings name it, so that A0 to D0 build as before:

- Lane bands (``flow/lane_band_regions.tcl``). After the first global placement, a decision
  register with any register outside its band is held in a box fitted to its 512 registers
  at 0.65, inside the band, where macros, halos and the other regions leave room. A
  recursion's metric registers outside the band are held in a slice of the band 30 um wide
  and its full height, clear of the SISO control boxes, so that the add-compare-select logic
  can stand around them. The registers of lane control, the SISOs and the filters that lie
  more than 150 um outside the band are held in a box at the nearest free place inside it,
  after the first global placement and again after the second. The SISO control boxes stay
  inside their band. The placer keeps a region's area for its members, so regions over
  whole bands stop it (run r16); these boxes take 2 to 4% of the core.
- Edge flops (``flow/edge_flops.tcl``). Every register on a sample or decoded-output port's
  net is placed before global placement at the core edge, 4 um inside it, in the row within
  four rows of its pin where it lands nearest, and stays fixed there through the flow.
  Released after placement, timing repair moved decoded-output registers up to 171 um from
  their pins towards the decision registers (run r18).
- Mouths (``flow/macros.tcl``). Each macro keeps at most half the cell density for 10 um in
  front of its pin edge, beyond its halo, so that fewer pins crowd the wires that leave it.
- West ends of the observation rows. The 40 um west of each observation row's halo keep at
  most half the cell density, where the wires from the west strip turn into the band and
  Metal3 stood over capacity at 72% and at 70% (run r18).

The placed and routed layout is in ``doc/e0_units.png`` (worst setup and hold paths ringed),
``doc/e0_layout.png`` and ``doc/e0_congestion.png``, the congestion at global route of the
clocked layout. Every SISO's recursion and every decision register stands in its own band,
and no other lane register more than 250 um outside its band (``make e0_lane_bands``, with
its failing case): 663 of 18,369 named lane cells lie outside their band, against 2,061 in C0
and 493 of 12,246 in D0. Each sample and decoded-output register stands at most 78 um from
its pin (``make e0_edge_flops``, with its failing case), against up to 324 um in D0 and
1,234 um in C0; ``smp_valid`` and ``dec_ready`` meet logic before any register.

The spare groups are not where the specification asks. E0 has 4,323 spare cells in 131
groups, 2.39% of its cell area, but the groups at the recursions and the decision registers
stand 78 to 145 um from the flops they serve, against the limit of 60 um; only lane 2's
outer group is within it (11.5 um). Each group is placed at the centroid of its flops, which
lies in a SISO control box or a decision register box, and the placer keeps those regions for
their own registers, so the group is pushed out past the box and the full rows around it.
Letting each group join the region that holds its point put the groups in reach, but each
such layout left one Metal3 track over capacity or stopped legalization short of sites (run
r18). ``make e0_spare_check`` fails, and it is listed open in the README.

The power grid keeps C0's layers, widths and pitches. Sign-off's static analysis reads
0.098% on VDD (1.18 mV) and 0.099% on VSS (1.18 mV) at about 96 mA a rail (run r18).

Clock tree of E0
~~~~~~~~~~~~~~~~

The tree, its gates and the SRAM schedule are C0's (see "Clock schedule of the 512-word
SRAMs"), built by the tree script with a request of 0.55 ns, and the clock check measures
the leads with C0's window and its failing case. Figures from the routed layouts (run r15 for
C0, r17 for D0, r18 for E0):

==============================  ================  ================  ================
item                            C0                D0                E0
==============================  ================  ================  ================
clock gates                     21                15                21
tree buffers and inverters      3,155             2,226             3,142
clock wire (mm)                 382               261               370
``clk`` mean insertion, slow    2.414 ns          1.945 ns          2.651 ns
``clk`` mean insertion, fast    1.089 ns          0.909 ns          1.155 ns
registers' spread, slow         0.69 ns           0.61 ns           0.72 ns
SRAM leads, slow                0.41 to 0.61 ns   0.48 to 0.55 ns   0.56 to 0.65 ns
SRAM leads, fast                0.21 to 0.27 ns   0.21 to 0.25 ns   0.26 to 0.29 ns
port registers from the mean    65 ps             51 ps             103 ps
clock tree power                14.73 mW          10.55 mW          17.04 mW
==============================  ================  ================  ================

The mean insertion misses the aim of about 2.3 ns by 0.35 ns and is 0.24 ns over C0's,
though the tree has slightly fewer buffers and less wire, and the tree draws 17.04 mW on the
workload against C0's 14.73 mW and the aim of at most 14.7 mW (design review E5): 2.32 mW in
the root, 7.18 mW in the branches below the gates, 7.46 mW in the leaf buffers and 0.08 mW
in the gates (``scripts/power_table.py`` on the sign-off power run, run r18). The gates stand
where C0's do, at their units' branch points, but the regions that hold the decision
registers, the lane controls' stragglers and the SISO control boxes keep each gate's leaves
in blocks apart from the logic around them, and at 70% the leaves lie in fuller rows. The
tree balances the flops to the SRAMs' arrival plus their lead, which in E0 sits nearer the
window's middle (smallest lead 0.555 ns, 155 ps inside the window, against 11 ps in C0). The
port registers stand 103 ps from the mean at the slow corner and 62 ps at the fast one,
within 300 ps. A tree of less power was not tried, and is listed open.

Timing of E0
~~~~~~~~~~~~

``make e0_timing_table`` groups the endpoints under 0.3 ns by class of path, on the placed
database with ideal clocks and on the routed one with its parasitics (setup at the slow
corner, hold at the fast corner, functional mode). As in C0 and D0 only the 512-word reads
and two decoded-output paths fail at placement, before the SRAM schedule's lead. The
add-compare-select loops keep one trellis step a cycle on 8-bit modulo metrics, with no added
stage and no gate inside them; after routing and the ECO stage's power recovery, which
keeps 0.05 ns of setup slack, the inner loop is the tightest class at +0.071 ns (71
endpoints), where D0 and C0 kept over 0.3 ns. Sign-off reads +0.072 ns of setup and
+0.112 ns of hold in both modes (run r18).

==================  =======================  ====================
class               placed, ideal clocks     routed
==================  =======================  ====================
metric reads        -0.152 ns, 192           +0.194 ns, 97
LLR reads           -0.084 ns, 96            +0.216 ns, 55
decoded output      -0.071 ns, 5             +0.102 ns, 18
outer ACS loop      +0.125 ns, 3             +0.074 ns, 6
inner ACS loop      +0.238 ns, 8             +0.071 ns, 71
filters (other)     +0.273 ns, 1             +0.077 ns, 30
inner metrics       over 0.3 ns              +0.088 ns, 24
lane control        over 0.3 ns              +0.102 ns, 16
token fan-out       over 0.3 ns              +0.135 ns, 11
observation reads   over 0.3 ns              +0.164 ns, 4
every other class   over 0.3 ns              over 0.3 ns
==================  =======================  ====================

Hold is met at the fast corner in both modes: the tightest class after routing is the
decoded output at +0.094 ns. The hold repair left 1,896 hold buffers and delay cells
(20,423 um2, 0.9% of the cell area), against C0's 1,655 (19,840 um2).

Power of E0
~~~~~~~~~~~

Sign-off holds E0 to at most 115 mW and 30,500 nJ on the sustained workload at the typical
corner at 7.2 ns, C0's six bursts (the power run covers 265,633 ns). ``python3
scripts/power_table.py`` on C0's and E0's sign-off power runs gives, in mW:

====================  ======  ======  ======
unit or class         C0      E0      change
====================  ======  ======  ======
inner SISO            44.62   46.58   +1.96
outer SISO            18.16   18.23   +0.07
metric store          23.53   23.98   +0.45
decision register     4.86    5.52    +0.66
lane control          2.41    2.81    +0.40
filter                3.28    3.32    +0.04
top units             4.20    4.55    +0.35
total (sign-off)      110.87  114.99  +4.12
====================  ======  ======  ======

Of E0's total, the clock tree takes 17.04 mW (C0: 14.73). The layout as routed drew
115.13 mW; the ECO stage's power recovery, which makes cells with spare setup slack
smaller, brought it to 115.003 mW keeping 0.1 ns of slack and to 114.993 mW keeping
0.05 ns (run r18), so ``power_mw`` is met. The workload's energy is 30,546 nJ against the
bound of 30,500 nJ, which is 115 mW over the workload rounded down and so asks for
114.83 mW: it is missed by 0.15% and listed in ``signoff/pending`` with its cause, the
tree's 2.3 mW over C0's and the denser lanes' 3.1 mW.

Bench and gate activity of E0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E0's bench is C0's with a patch of its own (``e0/tb.patch``), which sets the expected ID to
0x43504D43 and changes nothing else. All twelve runs pass at 7.2 ns, and the workload gives
16,681 lane cycles, 120.1 us, as in C0. E0's gates, their enables and their turnarounds
are C0's, so ``make e0_gate_check`` runs E0's own copy of the check
(``tests/pins/cpm_rx_e0_gates_tb.sv``, with ``tests/pins/e0_gate_bounds.svh``, equal to C0's
bounds while E0 keeps C0's turnaround) on E0's RTL in all twelve runs. In the workload each
inner gate is open for exactly 16,720 cycles and each outer gate for 16,640, two bursts a
lane, as in C0. ``make test_e0_gate_check`` applies C0's five faults (``c0/faults``) to
E0's RTL, and each must fail its run with a message that names the gate: lane 1's inner
gate held open (the bench alone passes it), lane 0's decision gate held shut, lane 2's
decision gate open during a core reset, lane 0's filter gate open in the cycle of each
burst complete, and the settings gate open in register reads. Coverage reaches the same
points as C0's.

Mutants of E0
~~~~~~~~~~~~~

Sign-off's mutant check on E0's RTL, run before the layout, catches 28 of 30 mutants and 20
of 20 of the control logic. The two survivors are C0's: the inner SISO's ``stage_valid[7]``
stuck at 1 in ``pass_done``, proved equal under the lane's token rule
(``make e0_pass_done_proof``, with its failing case), and lane 2's outer ``stage_valid``
left out of its reset, caught at the SRAM pins by E0's access check
(``tests/pins/cpm_rx_e0_writes_tb.sv``, ``make e0_write_check`` and its failing case).
``make e0_survivor_checks`` also runs D0's checks of the skip flag and of ``llr_oi``'s
write clock on E0's RTL, each with its failing case, since E0's draw could have held them.
As for C0, the token rule is watched in simulation (50,160 inner clock edges of the
workload run) and not proved at the lane level.

Closure of E0
~~~~~~~~~~~~~

Release 5.0 laid E0 out in its stepped-down outline but did not sign it off: its workload
energy was 30,546 nJ against 30,500, its power 114.99 mW only after a power recovery that
kept 0.05 ns of setup slack, its spare groups at the recursions and decision registers
stood 78 to 145 um from their flops, and its clock tree drew 17.04 mW at a mean insertion of
2.651 ns (run r18). Release 5.1 closes E0 at those causes in the same outline (69.88% at the
start, die 5,228,901 um2), with the same RTL, limits and bench. The energy bound is 114.82 mW
over the workload's 265,633 ns. Run r20 gives the reading of 5.0 beside C0 and D0 and every
layout of the closure; the paragraphs above on the floorplan, clock tree, timing and power of
E0 describe release 5.0.

Causes. Read by class (``scripts/power_table.py``), 5.0 drew 4.12 mW over C0: 2.30 mW in the
tree's cells (the branches +1.95, the leaf buffers +0.38, almost all of it internal power)
and 1.84 mW of switching on the data nets (logic +1.23, flop data +0.51, other buffers
+0.10). The trees' loads were equal within 1%; 5.0's branches were buffers (buf_16 263,
buf_8 128) where C0's are inverters (inv_16 254, inv_8 254), and a buffer is two stages. The
tree gave the 512-word SRAMs their lead by delaying every register behind its lane's gate:
with C0's request of 0.55 ns on the macros' pins the registers came at 2.61 ns, without it at
2.09 ns, on the same placement.

Clock of the 512-word SRAMs (``flow/macro_gates.tcl``). Before the tree, each lane's gate
``u_clock_gate`` gets a copy (``u_clock_gate.u_gate_sram``) with the same clock, enable and
test enable, beside the macros, which clocks only the lane's three 512-word macros; no
latency is asked of their pins, so the tree gives every register its own latency. After the
tree, the copy's clock input leaves its place in the tree and is fed from a load pin of the
root, ahead of every gate, by a line of ``sg13g2_buf_16`` repeaters of its own (first one
beside the root's pin, the others along the way, up to three more than the length needs),
chosen among the root's pins by a fitted model of the line's delay so that the leads of the
copy's macros over their own capture flops lie midway at about 0.50 ns. The routed leads come
out up to 0.23 ns above those at the tree where a line is long, so the ECO stage makes the
line's last repeater smaller, step by step, until the copy's greatest lead is at most
0.745 ns, keeping the least at 0.45 ns and the macros' clock slew at 0.19 ns. The clock check
measures every lead against the specification's window at both corners, with its failing
case (``make test_check_clock_schedule``).

Read nets. The layout constraints cap every read net of these macros at 10 fF. Repaired to
that limit on global routes, read nets came to 10.0 to 12.1 fF with the extracted wires, and
the repairs put chains of three buffers and two inverters, about 0.45 ns, on read nets whose
capture register stands beside the pin; the reads of lane 2's metric store then needed a lead
of about 0.74 ns against the window's 0.75. E0's repair of slew and load on global routes and
in the ECO stage keeps 20% of each capacitance limit in hand, and the ECO stage
(``flow/eco_reads.tcl``) takes out each chain of three cells or more whose register stands
within 40 um of the pin; the register joins the pin's net again and the net is kept from later
repairs, and the first cell of every chain that stays keeps its place and size.

Recursions. Each SISO's recursion is held in one region of its own in its band after the
first global placement (``flow/lane_band_regions.tcl``): its 64 metric registers, its token
pipeline (``stage_*``, ``start``, ``forward_start``) and the add-compare-select logic up to six
cells in front of the metric registers, at 0.6, at the nearest place to the metrics where the
macros, halos, blockages and other regions leave room, with room for its spare group. It
replaces 5.0's slice of a band's full height and the separate SISO control box (design review
E9). The whole add-compare-select cone of an inner SISO, about 3,200 cells, in such a region
left up to four tracks over in 213 gcells at its edges; six cells deep, about 1,550 cells of
an inner SISO and 650 of an outer one stand in the region. Lane 1's inner SISO otherwise
keeps C0's place (design review E8).

Spare reach. Each region that holds a recursion's metrics or a decision register is sized with
its spare group's room, and a placement blockage of 50 um by six rows is kept free for the
group at the region's centre and, after the second placement, at its flops' centroid; the
spare cells stage places the group in the hole, lifts the blockage, joins the group to the
region and fixes it (design review E6). ``make e0_spare_check`` runs in CI again.

Placement for routability and overflow. In this outline every layout of the closure, and 5.0's
own plan with the new clock tree, left 1 to 32 gcells one to three tracks over the router's
adjusted capacity at global route, at macro row ends, region edges and the channel between
lane 1's rows, a different few in each layout, each with free tracks behind C0's layer
adjustments and none short of tracks (run r20). The placer now looks at global routes with
C0's adjustments and aims at 90% of that capacity, and E0 accepts up to 40 such gcells at
global route; the layer adjustments stay C0's, and the detailed router and sign-off's DRC
judge the routes. This is a departure from the project's rule of no overflow before detailed
routing, made for E0 alone and listed open in the README.

Results of the closure. Release 5.1's layout of E0 (run r20) draws 112.33 mW on the workload
as routed, with no power recovery, and 29,839 nJ against the bound of 30,500 nJ. By class it
draws 1.46 mW more than C0: the tree's classes 1.65 mW less (13.0 mW against 14.6 mW; the
branches inverters again, inv_8 429 and inv_16 90), the data nets' switching 3.1 mW more,
the wires of the denser outline and of the add-compare-select loops. The registers' mean
insertion is 2.122 ns at the slow corner and 0.992 ns at the fast one (C0: 2.414 and
1.089), the port registers stand within 46 ps of the mean, and the SRAM leads are 0.53 to
0.70 ns (slow) and 0.21 to 0.33 ns (fast), with the read nets at 8.2 fF at most. Every spare
group at a recursion or decision register stands within 13 um of its flops. Hold repair left
1,378 cells (17,291 um2) against C0's 1,655 and 5.0's 1,896. Sign-off reads +0.038 ns of
setup and +0.072 ns of hold in both modes, a static drop of 0.125% on VDD and 0.095% on VSS,
and no router violation.

Timing of the closure by class (``make e0_timing_table``: the placed database with ideal
clocks, and the routed one; setup at the slow corner, endpoints under 0.3 ns):

==================  =======================  ====================
class               placed, ideal clocks     routed
==================  =======================  ====================
decoded output      -0.786 ns, 35            over 0.3 ns
inner ACS loop      -0.282 ns, 93            +0.087 ns, 39
inner metrics       -0.204 ns, 55            +0.161 ns, 6
metric reads        -0.152 ns, 192           +0.038 ns, 127
LLR reads           -0.086 ns, 96            +0.039 ns, 71
outer ACS loop      -0.069 ns, 9             +0.041 ns, 6
filters (other)     +0.091 ns, 8             over 0.3 ns
token fan-out       +0.188 ns, 6             +0.222 ns, 9
lane control        +0.298 ns, 1             +0.126 ns, 8
every other class   over 0.3 ns              over 0.3 ns
==================  =======================  ====================

The add-compare-select loops keep one trellis step a cycle on 8-bit modulo metrics, with no
added stage and no gate inside them, but their routed slack, +0.087 ns (inner) and +0.041 ns
(outer), stays under C0's 0.3 ns and under 5.0's +0.112 ns before recovery: the regions hold
their last six cells, and the logic before those spreads round the region. The token fan-out
class has +0.222 ns routed, against 5.0's +0.135 ns.

Equivalence. The gate copies change the netlist's clock structure but not its function: a
copy and its original have the same clock, enable and test enable, so after the first clock
edge their latches hold the same value. E0's routed netlist is proved in two steps: sign-off's
equivalence check proves it against the synthesized netlist, and the synthesized netlist is
proved against the RTL with every point. The direct proof of the routed netlist against the
RTL, which A0 to D0 run, did not end for E0 (run r21): from a power-up where a copy's latch
and its original's differ, the outputs may differ until the first edge, and the prover found
no difference after reset but could not decide the rest within its budget.

Register port request flag
--------------------------

The register port shell holds the host's address, direction and write data for the core
(interface description, "Register port"). Either reset leaves the shell idle, while the
host may hold ``reg_req`` through it and, once ``reg_ack`` has risen, drive another address
and value (design review, S4). The shell therefore keeps a flag that marks a request it
has already taken, and loads the held fields only while the flag is clear. Like the held
fields, the flag has no reset:

.. code-block:: text

   request_taken <= reg_req & (request_taken | shell_idle)
   held fields load on shell_idle & reg_req & !request_taken

The edge that takes a request sets the flag, and the first edge that sees ``reg_req`` low
clears it, so through a reset of either side it still marks the held fields as those of the
request that is up. Every revision's RTL carries the flag: A0's, and with it A1's and A2's
patched copies, B0's, C0's, D0's and E0's.

Metal ECO
~~~~~~~~~

Every revision was closed and signed off before the flag, so we add it to each finished
database by a metal-only ECO (``eco/port_eco.tcl``), in a stage of the flow after the
finishing one, and keep the closed placement and route. The layout's netlist is synthesized
from the shell as it stood (``eco/port/reg_port_frozen.sv``), and each finished layout
rebuilds byte for byte. The ECO works from the netlist by query:

- The enable root is the net that, above buffers and inverters, reaches the next-state
  logic of all 41 held field registers, the one with the largest tree (83 loads in A0).
  Synthesis made it ``!(shell_idle & reg_req)`` in every revision. Its loads move to
  ``hold | request_taken``, made by a spare NOR and inverter (``inv_4``), so the tree keeps
  its shape. The request level's own next-state gate, which reads the same tree, goes back
  onto the root.
- The flag is a spare scan flop of the group nearest the held fields. Its clock pin leaves
  its lane gate's leaf for the shell clock leaf of the nearest held field that has room, and
  it leaves its lane's scan chain for the shell chain, just ahead of the nearest held field.
  Its reset pin stays on the group's tie-high.
- Two spare NANDs make the flag's next state, with ``reg_req`` taken behind the delay cells
  that the flow put on it for hold.
- The flag's output passes twelve spare buffers (``buf_2`` and ``buf_4``, from the groups
  nearest the flag) before it reaches the NOR, the NANDs and the next flop of the chain.
  Those paths would otherwise be a few gates long, about 0.37 ns short of hold against
  ``reg_clk``'s 0.6 ns uncertainty, where the shell's other paths carry delay cells of
  their own. Plain buffers keep the chain traceable by the scan shift check.

The changed nets are routed with every other wire held (``eco/route_changed.tcl``). The
stage stops on any violation of that route, on any marker of the router's check of the
whole layout and on any signal net without a wire. A spare output that the held wires shut
in stops the route, and the ECO then runs again without that cell (B0 passed over one
buffer). No cell is added, moved or resized.

===========  =============  =========  =====  =====  ===========================
revision     spare group    distance   cells  nets   routed setup, hold (ns)
===========  =============  =========  =====  =====  ===========================
A0           spare_grid_1   28.5 um    19     38     +0.632, +0.093
B0           spare_grid_0   70.4 um    20     41     +0.582, +0.099
C0           spare_grid_0   84.1 um    20     39     +0.182, +0.069
D0           spare_grid_0   53.4 um    20     39     +0.124, +0.068
E0           spare_grid_0   108.3 um   19     38     +0.038, +0.072
===========  =============  =========  =====  =====  ===========================

Distance is from the spare group to the centre of the held fields, cells are the spare
cells taken (two more than 17 where a hop of the delay line of over 250 um takes a buffer
at its start), and nets are the nets changed. The routed slacks are the flow's timer's
after the ECO. Setup is as before it in every revision, and so is hold in A0, C0 and E0. In
B0 hold fell by 8 ps, and in D0 by 35 ps to +0.068 ns, set by the flag's own input and by
the request level's, whose gate now reads the root two buffers earlier. A1 and A2
are built on A0's database with the flag, and their ECOs take their own spare cells as
before (``make spare_usage``).

Verification of the flag
~~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``reset_core`` and ``reset_reg`` runs each end with a write of CONTROL held
across a reset of their domain at minimum length, three ``reg_clk`` cycles after
``reg_ack`` rose, with TAPS0_LO and 0x12345678 on the bus from the edge after ``reg_ack``.
The held write must come back at the sixth or seventh edge after the release, CONTROL must
read as written and TAPS0_LO as it was. Both runs fail on the shell without the flag. Each
routed netlist is proved equal to its mended RTL with every point: A0 to D0, A1 and A2
directly, E0 by sign-off's ``equiv`` check against its RTL's synthesized netlist and that
netlist against the RTL. The scan shift check flushes every chain of every revision, the
shell chain one flop longer.
