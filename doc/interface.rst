cpm_rx interface
================

This is what ``cpm_rx`` shows at its ports and registers, in enough detail to verify the
block from. The algorithm behind the decoded words is in the specification.

Ports
-----

=================  ====  =====  =========  ==================================================
port               dir   width  clock      meaning
=================  ====  =====  =========  ==================================================
``clk``            in    1                 core clock, 125 MHz
``rst_n``          in    1                 core reset, active low, asynchronous assertion
``reg_clk``        in    1                 register port clock, 50 MHz, asynchronous to clk
``reg_rst_n``      in    1                 register port reset, active low
``smp_valid``      in    1      clk        a sample is offered
``smp_ready``      out   1      clk        the block takes the offered sample
``smp_i``          in    10     clk        in-phase sample, two's complement
``smp_q``          in    10     clk        quadrature sample, two's complement
``smp_sob``        in    1      clk        first sample of a burst
``smp_eob``        in    1      clk        last sample of a burst
``dec_valid``      out   1      clk        a decoded word is offered
``dec_ready``      in    1      clk        the sink takes the offered word
``dec_data``       out   32     clk        decoded bits
``dec_last``       out   1      clk        last word of a burst
``dec_desc``       out   24     clk        burst descriptor, equal on every word of a burst
``reg_req``        in    1      reg_clk    register request (four-phase)
``reg_we``         in    1      reg_clk    write when 1, read when 0
``reg_addr``       in    8      reg_clk    word address
``reg_wdata``      in    32     reg_clk    write data
``reg_ack``        out   1      reg_clk    register acknowledge
``reg_rdata``      out   32     reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``        in    1                 scan shift enable
``test_mode``      in    1                 test mode: reset synchronizers bypassed
``scan_in``        in    16                scan chain inputs
``scan_out``       out   16                scan chain outputs (low in functional mode)
=================  ====  =====  =========  ==================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Sample interface
----------------

A sample moves when ``smp_valid`` and ``smp_ready`` are both high at a rising edge of
``clk``. ``smp_ready`` is registered and may fall while ``smp_valid`` is high. A sample
that is not taken must be held, but the block makes no use of that: only transfers count.
While an observation buffer is free the block takes one sample a cycle. While every buffer
holds a burst, the burst being loaded is taken at two samples in three or more, and a new
burst waits. A burst is
the samples from a transfer with ``smp_sob`` high up to and including the next with
``smp_eob`` high. Samples alternate in time, two per symbol, so a burst of ``N`` symbols
has ``2N`` samples.

Framing
~~~~~~~

Every transfer with ``smp_sob`` high starts a burst and gives it the next sequence number.
Each burst that starts produces exactly one output record. The table gives the outcome of
every kind of malformed input.

=======================================  ===================================================
input                                    outcome
=======================================  ===================================================
``2N`` samples, ``N`` in 1..512,         decoded over ``N`` symbols, error flag 0
sob on the first, eob on the last
odd sample count ``2N-1``                the missing last sample is taken as zero,
                                         ``N`` symbols, error flag 1
sob and eob on one sample                one sample, so ``N = 1``, error flag 1
sob inside a burst (eob missing)         the open burst ends with the sample before, as if
                                         that had eob (odd count rule applies), error flag
                                         1; the new sob starts the next burst
1,024 samples with no eob on the last    the burst ends at sample 1,024 (``N = 512``) with
                                         error flag 1, whether or not more follow; the
                                         samples after it up to and including the next eob
                                         are dropped and counted, and a sob before that eob
                                         starts the next burst
sample outside a burst (sob missing)     dropped and counted, no output
eob outside a burst                      dropped and counted
=======================================  ===================================================

A dropped sample is taken from the port like any other, so it never stalls the input.

Configuration capture
~~~~~~~~~~~~~~~~~~~~~

Each burst uses the active configuration (taps, observation shift, permutation
parameters, iteration count, start parity) that stands just after the ``clk`` edge of its
first sample's transfer at the port. A first sample that moves at the edge at which a
COMMIT access is performed, or earlier, takes the old set, and one that moves at the next
edge, where the copy lands, or later takes the new one. The configuration is kept with the
burst until its last word has left, so commits never affect a burst that has started, even
one waiting in the skid buffer for a free lane.

Lane choice
~~~~~~~~~~~

A starting burst goes to a lane with both observation buffers free, the lowest-numbered
such lane first, else to a lane with one free buffer, again the lowest-numbered first. If
no buffer is free the burst waits in the two-entry skid buffer and ``smp_ready`` falls. A
lane can hold one decoded burst and two loaded ones. With three lanes at most eight bursts
have left the skid buffer and not yet had their last word fetched by the output unit, the
depth of the output order queue, and a ninth waits like a burst with no free buffer. The
output register and its skid entry hold the words of up to two more bursts, so up to ten
bursts of one word are in the block while the output is stalled. D0 has two lanes, so at
most six bursts hold a buffer or a decision register, the order queue never fills, a
seventh burst waits for a free buffer, and up to eight bursts of one word are in the block
while the output is stalled.

Output interface
----------------

A word moves when ``dec_valid`` and ``dec_ready`` are both high at a rising edge of
``clk``. ``dec_valid``, ``dec_data``, ``dec_last`` and ``dec_desc`` come from registers
and hold while ``dec_ready`` is low. Bursts leave whole, in the order of their sequence
numbers, each as ``W = ceil(N/32)`` words with ``dec_last`` on the last. Word ``w`` holds
decoded bits ``32w`` to ``32w+31``, bit ``32w`` in bit 0. Bits at and beyond ``N`` in the
last word are zero.

Descriptor
~~~~~~~~~~

=======  =========================================================================
bits     field
=======  =========================================================================
9:0      symbol count ``N`` (1 to 512)
13:10    iteration count used
15:14    lane that decoded the burst (0 to 2; 0 or 1 in D0, so bit 15 is always 0)
16       error flag (a malformed burst, see framing)
17       0 in A0, the decision-changed flag in A1 and A2
23:18    sequence number, modulo 64, 0 for the first burst after a core reset
=======  =========================================================================

In the respin A1, bit 17 is 1 when the decisions of the burst's final iteration differ
from those of the iteration before in at least one bit, and 0 otherwise. It is always 0
for a burst of one iteration. The block takes it once, at the end of decoding, so it is
the same on every word of the burst. A1's other change, the inner start offset, can change
decoded bits but no port or register. The respin A2 keeps both and adds the outer start
offset, which can change decoded bits and the flag of the same burst, but no port or
register either.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The
block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The host then lowers ``reg_req``, and the block lowers
``reg_ack``. The host keeps ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from raising
``reg_req`` until ``reg_ack`` rises, and raises ``reg_req`` again only after ``reg_ack``
has fallen. All signals are sampled on ``reg_clk``. Each access is performed exactly once
in the core, and a write takes effect in the core before ``reg_ack`` rises. A whole
access, from raising ``reg_req`` to the fall of ``reg_ack``, takes about ten ``reg_clk``
cycles.

The request and acknowledge levels cross between the clocks through two-flop
synchronizers, so the access and the return to idle each have a fixed length to within
one ``reg_clk`` cycle. An access starts at the ``reg_clk`` edge that first samples
``reg_req`` high while the shell is idle, and the shell raises its request level there.
The core sees the level at its second ``clk`` edge after that. At the third it performs
the access (a write lands in its register, the read data is held) and raises its
acknowledge level, more than 16 ns and at most 24 ns after the ``reg_clk`` edge. The shell
sees the acknowledge level at its second ``reg_clk`` edge after the rise and raises
``reg_ack`` at the third, together with ``reg_rdata``. So ``reg_ack`` rises at the third
or fourth rising ``reg_clk`` edge after the one that starts the access (60 or 80 ns
later). The shell is idle after either reset and from the edge after ``reg_ack`` falls.

The return to idle takes the same path. The shell lowers its request level at the
``reg_clk`` edge that first samples ``reg_req`` low. The core sees this at its second
``clk`` edge after that and lowers its acknowledge level at the third, again more than
16 ns and at most 24 ns after the ``reg_clk`` edge. The shell sees the acknowledge level
low at its second ``reg_clk`` edge after the fall and lowers ``reg_ack`` at the third. So
``reg_ack`` falls at the third or fourth rising ``reg_clk`` edge after the one that first
samples ``reg_req`` low (60 or 80 ns later).

Both bounds hold whatever the phase between ``clk`` at 8 ns and ``reg_clk`` at 20 ns.
The core's part ends more than 0.8 and at most 1.2 ``reg_clk`` periods after the shell's
edge, so the shell's synchronizer first samples it at the first or the second edge after
that one. In C0, with ``clk`` at 7.2 ns, the core's part ends more than 14.4 ns and at
most 21.6 ns (0.72 to 1.08 ``reg_clk`` periods) after the shell's edge, so the same edges
and the same 60 or 80 ns hold.

The shell holds the address, direction and write data in flops that have no functional
reset. They load only when the shell takes a request that the host has raised anew, that
is with ``reg_req`` seen low since the request they last loaded for. A flag in the shell,
also without a reset, records that, so a request that the host holds across a reset of
either side is served again with the address, direction and data that it was raised with,
whatever the host drives on the bus by then. The core holds the read data in flops that
have no functional reset and load only at the access. So a reset of either side can
never turn an access into one with another address or value.

Registers
~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as zero and ignore writes, and bits
that the table does not name read as zero and ignore writes. Writes to read-only registers
are ignored. The staging registers take effect together on a commit.

=======  ============  ====  ==========================================================
addr     name          type  contents (reset value)
=======  ============  ====  ==========================================================
0x00     ID            RO    31:8 0x43504D ('CPM'), 7:4 revision, 3:0 LANES; 0x43504D03 in
                             A0, A1 and A2, 0x43504D13 in B0, 0x43504D23 in C0,
                             0x43504D32 in D0, 0x43504D43 in E0
0x01     CONTROL       RW    3:0 iterations (8), 4 start parity (0), 11:8 observation
                             shift (8); staging
0x02     PERMUTATION   RW    8:0 f1 (31), 24:16 f2 (64); staging
0x04     TAPS0_LO      RW    pulse 0 taps 0 to 3, tap j in bits 8j+7:8j (0); staging
0x05     TAPS0_HI      RW    pulse 0 taps 4 to 7 (0); staging
0x06     TAPS1_LO      RW    pulse 1 taps 0 to 3 (0); staging
0x07     TAPS1_HI      RW    pulse 1 taps 4 to 7 (0); staging
0x08     COMMIT        WO    writing 1 to bit 0 copies every staging register to its
                             active copy at the ``clk`` edge after the access; reads as 0
0x09     STATUS        RO    LANES-1:0 lane busy, 16 a burst is open (its first sample
                             has left the skid buffer and its last has not; 0 while the
                             samples after a burst cut at 1,024 are dropped); bits 2:0
                             in A0 to C0 and E0, bits 1:0 in D0, where bit 2 reads 0
0x0A     BURSTS_IN     RO    bursts started, modulo 2^32 (0)
0x0B     BURSTS_OUT    RO    bursts whose last word has left (0)
0x0C     ERRORS        RO    bursts with the error flag (0)
0x0D     DROPPED       RO    samples dropped by framing (0)
0x11     CONTROL_ACT   RO    active copy of CONTROL
0x12     PERM_ACT      RO    active copy of PERMUTATION
0x14-17  TAPS_ACT      RO    active copies of TAPS0_LO to TAPS1_HI
=======  ============  ====  ==========================================================

The revision field is 0 in A0, A1 and A2, 1 in B0, 2 in C0, 3 in D0 and 4 in E0, and the
lane field is 3 in A0 to C0 and in E0, and 2 in D0. From B0 on each revision bit comes from a
tie cell of its own, so that a metal-only respin can give it another value. C0, D0 and E0
run ``clk`` at 7.2 ns, and
every interface of this description keeps its protocol and its port budgets in
nanoseconds.

Forced bits. A write of 0 to the iteration count stores 1. Bit 0 of ``f1`` always reads 1
and bit 16 (bit 0 of ``f2``) always reads 0, so every stored setting is a permutation.

A sample leaves the two-entry skid buffer at the ``clk`` edge after its transfer, or later
while a first sample ahead of it waits there for a free buffer. A burst starts or ends,
STATUS bit 16 and its lane's busy bit are set, and a sample is dropped, at the edge at which
the sample concerned leaves, and BURSTS_IN, ERRORS and DROPPED count one edge later.
BURSTS_OUT counts one edge after the transfer of a burst's last word, and a lane's busy bit
clears at the transfer of its last burst's last word. A read returns the values that stand
just before the core edge at which it is performed.

Meeting requests
~~~~~~~~~~~~~~~~

- A commit and a first-sample transfer: the burst takes the set that "Configuration
  capture" gives. The commit has taken effect when ``reg_ack`` rises, and every burst whose
  first sample moves after that takes the new set.
- Two bursts that end with the error flag in one cycle: ERRORS counts both, the second a
  cycle later.
- A counter read and its increment in the same cycle: the read returns the value before
  the increment.
- Counters and STATUS against a read: at the edges given under "Registers".
- Two lanes whose bursts finish in the same cycle: the output order is the sequence order
  and does not depend on which lane finished first.
- Register accesses are serial by the handshake, so two accesses never meet.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-flop
synchronizers, in ``clk`` and ``reg_clk`` respectively. The register port shell is reset
by either of them. Each must be held low for at least 80 ns, four ``reg_clk`` periods,
which covers the synchronizers, the handshake's return to idle on the other side (four
``clk`` cycles) and every pipeline stage.

While the core is in reset, ``smp_ready`` and ``dec_valid`` are low. While either domain is
in reset, ``reg_ack`` is low. A port accepts its first transfer once the reset's release has passed its
synchronizer: ``smp_ready`` is high from the third ``clk`` edge after ``rst_n`` rises, and
a request held on ``reg_req`` is taken at the third ``reg_clk`` edge after the later of
the two resets rises. A host may drive either port in the first cycle after a reset
ends; the block then takes the transfer when it is ready. After power-up and after scan
shift, ``reg_req`` must be low at one rising ``reg_clk`` edge at least before the first
request, because the shell's flag that marks a request already taken has no reset.

========================  ==================================================================
event                     outcome
========================  ==================================================================
core reset                every lane, the skid buffer and the output stop. Samples, bursts
                          and words in flight are lost. Sequence numbers and counters start
                          again at 0, and every register, staging and active, returns to
                          its reset value. A register access in flight is dropped by the
                          shell too (it is reset as well); if the host holds ``reg_req``,
                          the access is performed after the reset, exactly once after it,
                          with its own address and data, and a write that had already
                          taken effect before the reset is cleared by it and applied again.
register port reset       the shell returns to idle and ``reg_ack`` falls. The core sees the
alone                     request fall and returns to idle within four ``clk`` cycles. An
                          access in flight is either performed with its own address and
                          data or not at all. A request that the host still holds after the
                          release is served again with its own address and data, once the
                          core side is idle, even where the host has changed the bus since
                          ``reg_ack`` rose.
                          Samples and words are not affected.
both together             as a core reset
========================  ==================================================================
