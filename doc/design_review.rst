Design review
=============

The plan of ``cpm_rx`` was reviewed by reading, before design work, from the requirements
and the plan alone. Concrete cases were worked through it and its budgets recomputed from
the kit's LEF and Liberty views. A second reading of the plan added cases S1 to S3. The
respin A2 was read the same way, from the requirements and its part of the specification,
with the model to work cases, and added T1 to T4. The
table keeps every fault that could be shown, the fix that the specification now carries,
and the test or run that covers it. No requirement was eased.

Rows B1 to B5 come from a reading of the plan of revision B0, made the same way before its
layout, and rows C1 to C4 from a reading of the plan of revision C0 and its locked limits,
with the kit's timing models, before its layout. Rows D1 to D5 come from a reading of the
plan of revision D0 and its locked limits, with C0's RTL, locked testbench, interface
description and sign-off configuration, before its design work. Row D6 was found in that
work, not by the reading. Rows E1 to E5 come from a reading of the plan of revision E0, C0
in a smaller die, with its locked limits and C0's layouts, before its design work, and rows
E6 to E10 from a reading of the plan of the closure of E0 (release 5.1) with 5.0's run
records. Row S4 comes from a reading of the register port's RTL against the interface
description after release 5.1, and its fix is in every revision.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A trellis of the eight phase values splits into two classes that swap every step.
       Started equal, their gap grows by about 2 a step and passes 128 near symbol 64, so
       the 8-bit modulo comparisons go wrong. In the outer code two merging branches with
       a-priori pairs of plus and minus 127 start 254 apart.
     - high
     - Eight connected states (four phases of the step's parity and the sign of the
       previous symbol), depth 2. Clipping at the branch-metric inputs (observation term
       14, inner a-priori 7, outer a-priori 15) bounds every spread below 128 for both
       SISOs and both starts (specification, "Branch metrics and the metric-spread
       bound").
     - Model test of the largest spread and compared difference at saturated inputs over
       512-symbol bursts, both starts and both parities. Bench run ``fullscale`` (N = 512,
       saturated inputs) compared bit for bit with the model.
   * - R2
     - A quadratic permutation that is valid at N = 512 (f1 = 31, f2 = 64) reaches only
       255 addresses at N = 509, so the outer SISO reads 254 words twice and never reads
       254 others.
     - high
     - Quadratic permutation on 512 positions with f1 odd and f2 even (forced by the
       register file), pruned to N by skipping addresses of N or more, a bijection for
       every N and setting.
     - Model test that the pruned permutation is a bijection on 0 to N-1 for every N from
       1 to 512 and a sample of settings, and that the recurrence matches the formula.
       Bench run ``random`` with random N, f1 and f2.
   * - R3
     - Configuration captured at decode start. A burst loaded at cycle 3,072 starts
       decoding at 18,632 with settings written at 10,000, which the host cannot see.
       Taps also tear, because four register writes are needed for 16 taps.
     - high
     - Staging registers that take effect together on a commit. Every per-burst setting
       is captured at the first sample's transfer at the port and kept with the burst.
     - Bench run ``commits``: commits while every lane has a burst queued, every burst
       checked against the model with the settings in force at its first sample, and the
       descriptor's iteration count.
   * - R4
     - Alignment shifts destroy undelivered words. Lane 1 holds burst A (N = 512) while
       ``dec_ready`` is low, and burst B (N = 200, I = 1) shifts 312 times under its inner
       passes, so A's bit k moves to 199-k.
     - medium
     - No shift of the decision register, alignment or decision, until the output unit has
       taken every word of the lane's previous burst. No alignment with one iteration.
     - Bench run ``stalls``: long ``dec_ready``-low stretches while lanes hold decoded
       bursts, I = 1 and short N, every word checked.
   * - R5
     - The decision-changed flag as first planned collects differences outside the final
       pass or never clears, compares two bursts at I = 1, and has no flop on its way to
       ``dec_desc`` because synthesis removes flops fed by a constant. With ``dec_ready``
       low the port bit could change while a word waits.
     - medium
     - A0 provides the final-pass nets, the iteration count and a tie-low flag that travels
       in kept flops into the output unit's descriptor register and skid entry. A1's flag
       is (flag and not first shift) or (leaving xor entering and final shift and I > 1).
     - Every bench run checks that descriptor bit 17 is zero on every word. The A1 bench
       on the patched RTL runs I = 1, 2 and 8 with output stalls.
   * - R6
     - A1 change 1 needs a one at the start in a metric bit that A0 loads as (ACS and not
       start), so A1 would add a spare gate in series inside the single-cycle loop, in a
       respin that may not move a cell.
     - medium
     - The start logic of the offset bit of each state metric is an ``sg13g2_a21o`` whose
       OR input is tied low in A0. A1 moves one input a lane from the tie to the forward
       start flag.
     - A1's routed timing of the add-compare-select loop beside A0's in a run record, and
       A1 proved equal to the changed RTL.
   * - R7
     - The floorplan does not fit. The south row is 1,589.70 um in a 1,590 um span with no
       gap or halo, and the two-port macro is 0.0885 mm2, so the planned core gives 64%
       utilization rather than 62%.
     - high
     - Core derived from the LEF areas (about 2,840 by 1,890 um), staggered rows, 30 um
       gaps between macros, 10 um halos.
     - The floorplan check in CI (macro legality, utilization, pin sides, orientation) and
       the first placement's run record.
   * - R8
     - The SRAM read path is short of margin. Clock-to-output of 6.3 to 6.7 ns at the slow
       corner leaves 0.3 to 0.7 ns only if a capture flop sits at each output pin.
     - high
     - A capture flop at every ``*_DOUT`` pin inside the wrappers, with no logic between.
       The macros' clock pins may be clocked early by up to their negative setup.
     - Placed and routed timing of every SRAM read path at the slow corner, in the run
       records.
   * - R9
     - The SISO channel between a band's rows would be 86% full while the east section
       held 15%, so the placer would push SISO logic 1.2 to 1.6 mm from its memories.
     - medium
     - Rows staggered along the data flow, which gives each SISO logic area beside its
       memories.
     - The placement density map and SRAM path timing in the first placement's run record.
   * - R10
     - The ceiling of 200,000 cells in the limits is above the 150,000 synthesized cells
       that sign-off fits on this machine, so a 160,000-cell netlist would pass the
       ceiling and still not be signed off.
     - medium
     - The ceiling stays at twice the planned size. LANES is lowered (below 2 if need be)
       above 150,000 synthesized cells.
     - The cell count of the first synthesis in the run table.
   * - R11
     - The 2.55 ns left for ``smp_ready`` seemed to have to hold the clock insertion delay
       at the ready flop as well as its clock-to-output.
     - none
     - Not a fault: port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. Each port register must arrive within 300 ps of that
       mean (500 ps with macros).
     - Sign-off timing after the clock tree (port budgets and the clock check) and the
       project's port-register skew script.
   * - S1
     - The inner trellis holds the even phases at step 0. A revised preamble that leaves
       the modulator on an odd phase has no start state, so every hypothesis is 45
       degrees off, and A1's one moved input cannot repair it.
     - high
     - A start-parity bit in the per-burst configuration selects the phase class of step
       0 in both passes, so every phase the preamble can leave is a start state.
     - Model decoding test with both parities. Bench run ``random`` with random start
       parity, compared with the model.
   * - S2
     - A burst waiting in the skid buffer for a free lane was to capture its
       configuration when its first sample reached the lane, so a commit made while it
       waited would apply to it.
     - high
     - Capture at the first sample's transfer at the port. The dispatcher keeps a snapshot
       for every burst that can wait and hands it to the lane.
     - Bench run ``commits``, with a commit while a burst waits in the skid buffer.
   * - S3
     - A register port reset during a tap write cleared the shell's held address and data
       while the core's synchronizer still saw the request, so the core wrote zero or a
       mixture of bits to a register nobody addressed. A core reset could corrupt
       returning read data the same way.
     - high
     - Held address, direction, write data and read data flops have no functional reset
       and load only while the handshake is idle or at the access. The minimum reset
       length (80 ns) covers the other side's return to idle.
     - Bench run ``reset_reg`` (the shell reset swept over every cycle of a transfer) and
       ``reset_core``.
   * - S4
     - A write of 0x00000305 to CONTROL is acknowledged, the host then drives TAPS0_LO and
       0x12345678 while it still holds ``reg_req``, as the handshake allows, and ``rst_n``
       goes low for 80 ns three ``reg_clk`` cycles after ``reg_ack`` rose. The shell, idle
       after the reset with ``reg_req`` high, loaded its held fields from the bus again, so
       CONTROL read 0x00000808 and TAPS0_LO 0x12345678. With ``reg_rst_n`` alone TAPS0_LO
       was written as well.
     - high
     - The held fields load only for a request raised anew: a flag without a reset
       (``request_taken``) marks the fields as those of the request that is up, until
       ``reg_req`` is seen low. A metal ECO from spare cells adds it to every revision's
       layout.
     - Bench runs ``reset_core`` and ``reset_reg``, each with a write held across the reset
       and the bus changed after ``reg_ack``; both fail without the flag.
   * - T1
     - Respin A2. An outer start offset of 48 or 64 decodes every burst of the A2 cases to
       the same words and flags as 32, so a wrong constant in the RTL patch would pass the
       bench and the equivalence check, which compares the netlist with that patch. An
       offset of 64 also breaks the spread bound (``W0 + 3G`` = 154).
     - medium
     - None in the design. A checker on each outer SISO's metric store port requires the
       start vector ``64'h20`` at every forward pass.
     - ``make a2_start_check``, failing on an offset of 64 (``make test_a2_start_check``).
   * - T2
     - Respin A2 puts a spare ``a21o`` in series inside the outer add-compare-select loop
       of ``state_metric[0][5]``, and its start input comes from a register about 1 mm
       away through a spare buffer. The plan gave no timing for either path.
     - medium
     - None needed. The loop endpoint keeps 1.42 to 1.72 ns of setup slack at the slow
       corner and 0.40 to 0.52 ns of hold slack at the fast corner, and the start path
       5.5 ns.
     - Run record r12, and sign-off ``slack`` of A2.
   * - T3
     - The plan described the inverter of the forward direction backwards: a spare
       inverter is needed where the found net carries ``backward[3]``, not its complement.
       A build that followed the text would put the offset on backward passes only.
     - low
     - Text corrected (specification, "Respin A2"). The script was right.
     - ``make test_a2_bench``: the fault that reads the direction from stage 4, which
       moves the offset to the backward passes, fails bench run ``a2``.
   * - T4
     - The plan said A2's words differ from A1's mostly in the first bits of a burst, but
       the model finds the differing bits spread evenly over the burst.
     - low
     - Text corrected, the explanation dropped.
     - ``python3 -m model.gain --differences``.
   * - B1
     - Revision B0. Average power can be cut by decoding more slowly. Stretched to the
       throughput limit of 18,500 cycles a burst, A2's own energy on the workload reads
       173 mW, so part of the 40 mW asked for could be met without saving any energy.
     - high
     - A locked goal of at most 44,250 nJ on ``workload_energy_nj`` (150 mW over A2's run
       time) beside the one on ``power_mw``.
     - B0's sign-off figures ``power_mw`` and ``workload_energy_nj`` with B0's lane cycles
       (16,681) beside A2's, run r13.
   * - B2
     - Revision B0. Sign-off's mutant draw leaves no margin on its bar, and a mutant that
       ties a new gate's enable to 1 changes only power, which the bench cannot see.
     - medium
     - B0's bench checks and mutants run on its RTL before the layout.
     - Sign-off's mutant counts on B0's RTL (first run 28 of 30 and 20 of 20, the two
       survivors being A0's inner ``pass_done`` term and outer ``stage_valid`` reset), and
       the gate-activity check.
   * - B3
     - Revision B0. The plan's measure on the memories saves nothing. SRAM power is access
       energy, and a macro clock edge without an access costs nothing.
     - low
     - The macros stay on the lane clock, and the specification gives the access energy
       (specification, "Power").
     - The power table of A2 by unit and class and its SRAM access counts.
   * - B4
     - Revision B0. CI time. B0 adds a function run with mutants and a full layout with its
       checks to CI. Run after A0's and its respins' checks, they would lengthen
       ``make check`` by the whole of their own time.
     - medium
     - CI runs A0 with its respins, B0's function and B0's layout as three make runs side
       by side (``make check``).
     - Timed dry run of ``make check`` in run record r13.
   * - B5
     - Revision B0. A gate stuck open is caught by nothing. It changes only power, and the
       pin checks compare each gated clock with its own enable.
     - low
     - A gate-activity check that holds every gate to its open cycles by the decode
       schedule (specification, "Gate activity").
     - ``make b0_gate_check``, failing on a gate stuck open and a gate stuck closed
       (``make test_b0_gate_check``).
   * - C1
     - Revision C0. The energy bound did not follow the faster clock. 44,250 nJ is 150 mW over
       the workload's 36,889 cycles at 8.0 ns. The workload's dynamic energy does not depend
       on the period, so at 7.2 ns the same bound allows 166.6 mW, and a netlist drawing
       160 mW (42,494 nJ) would pass both goals.
     - high
     - The locked ``workload_energy_nj`` is at most 39,800 nJ, 150 mW over 36,889 cycles at
       7.2 ns, rounded down.
     - C0's sign-off figures ``power_mw`` and ``workload_energy_nj`` beside B0's, run r15.
   * - C2
     - Revision C0. B0's gate-activity check fails a correct C0 with one added stage. A
       register stage on B0's worst path (lane control into the inner SISO, about -0.22 ns at
       7.2 ns) makes each inner pass a cycle longer, so the inner gate stays open 16 cycles
       more a burst, and B0's bounds fail it.
     - high
     - B0's check stays locked for B0, and C0's check is a copy of its own whose bounds
       follow C0's turnaround (specification, "Gate activity of C0"). C0 fixed that path
       with a copy of its select register instead, so no pass grew longer.
     - ``make c0_gate_check`` and ``make test_c0_gate_check``, and the workload's lane
       cycles (16,681), runs r14 and r15.
   * - C3
     - Revision C0. The read budget took the fast corner's flop setup. The scan capture flop
       needs 0.30 to 0.34 ns at the slow corner, so a 512-word read is 0.18 ns short at a
       6.50 ns clock-to-output and 0.42 ns short at 6.73 ns with equal clock arrival, and a
       0.3 ns schedule leaves -0.15 ns in the worst case.
     - low
     - A schedule of 0.40 to 0.75 ns, with the macro clock slew under 0.2 ns and the read
       load under 10 fF, so that the clock-to-output stays at or below 6.50 ns
       (specification, "Clock schedule of the 512-word SRAMs").
     - The timing table at 7.2 ns, C0's sign-off slack (the reads at +0.18 ns), and the
       clock check's macro arrivals with its failing case (``make c0_layout_checks``).
   * - C4
     - Revision C0. Claimed: the power goal would be measured at B0's 8.0 ns, since C0's bench
       is B0's with an ID patch. Checked and not a fault: sign-off appends the first clock's
       period, 7.2 ns, to every bench run, and the bench takes its period, phase sweeps and
       reset timing from it.
     - none
     - No change.
     - The workload run's log line (``test workload, seed 1, clk period 7.200 ns``) in run
       record r15.
   * - D1
     - Revision D0. Each lane's descriptor lane field is ``2'(LANE_ID)``, so with two lanes
       ``dec_desc[15]`` is 0 in both. If synthesis ties the port low, sign-off's structure
       check fails a correct D0, since C0's configuration allows no constant output.
     - high
     - The interface description states that bit 15 reads 0 in D0. Synthesis keeps the output
       unit's register for the bit, which loads 0, so the port is driven by a register, and
       sign-off fails an allowed constant output that matches nothing. D0's configuration
       therefore lists none, and says why.
     - Sign-off's ``structure`` check on D0's netlist (runs r16 and r17), and the interface
       description's D0 rows.
   * - D2
     - Revision D0. C0's 39,800 nJ over D0's nominal run of 52,550 cycles (378.4 us) is
       105 mW, and even at the lane-time limit 100 mW uses only 39,300 nJ, so a D0 that met
       the power bound by decoding more slowly would pass.
     - medium
     - The locked ``workload_energy_nj`` is at most 37,800 nJ, 100 mW over the nominal run.
     - D0's ``power_mw`` and ``workload_energy_nj`` beside C0's with the run's cycles (52,552)
       and period, runs r16 and r17.
   * - D3
     - Revision D0. A die bound of 4,100,000 um2, locked from an estimate, left 1.3% of
       headroom, so a correct D0 with 2.5% more cell area could not meet 62% and the bound.
     - medium
     - The bound is 4,160,000 um2, the cell area allowed 5% over the estimate. The outline
       comes from the measured netlist.
     - The derivation in the specification ("Floorplan of D0"), ``make d0_outline_check`` with
       its failing case, and sign-off's ``die_area_um2`` (4,010,481 um2).
   * - D4
     - Revision D0. Sign-off lets the netlist hold 1.5 times ``cells``, so 160,000 admits
       240,000 cells.
     - low
     - Kept: the figure is the specification's ceiling, twice the estimate. The die bound and
       62% at the start hold the real size, which a three-lane netlist cannot meet.
     - Sign-off's ``size`` (74,576 logic cells) and ``die_area_um2``.
   * - D5
     - Revision D0. The plan understated the macro rows. By the LEF widths they are 1,599 and
       1,650 um, so strips of 400 um on both sides do not fit a core of about 2,435 um.
     - low
     - A west strip of 300 um, a stagger of 150 um and an east strip of 322 um.
     - D0's floorplan (specification, "Floorplan of D0"), the floorplan check and
       ``make d0_outline_check``.
   * - D6
     - Revision D0. The locked bench's ``stalls`` run with two lanes takes 192,810 cycles,
       past its watchdog of 172,745, because each output stall ends with every lane handing
       over the burst it holds and two lanes hold fewer. The reading had expected the run to
       stay within its cap. The design is not at fault: in hand runs with the watchdog
       lifted, the run passes for seeds 1 to 3.
     - medium
     - D0's bench patch makes the output stalls two thirds of C0's (1,333 to 8,000 cycles
       instead of 2,000 to 12,000), the ratio of the lanes. The run then takes 118,938
       cycles against a limit of 168,745. No check is changed or removed, and the progress
       check, which counts the longest stall, becomes tighter.
     - Sign-off's ``bench`` and ``gatesim`` on D0 (``stalls`` run), runs r16 and r17.

   * - E1
     - Revision E0. The routing plan counted on reserves that are not there: the grid's
       Metal5 straps stand only over the SRAMs, so thinning them frees no track at the macro
       mouths, the trellis wiring, the filters or the spare groups, and with the rows 70% full
       as placed a gcell at 65% of Metal3 in C0 needs about 81% in E0 against 70% left.
     - medium
     - C0's layer adjustments are a floor. The first run placed and globally routed C0's
       netlist in E0's first outline and read each layer's use at the macros' mouths; the
       relief went where the causes were: partial blockages in front of each macro's pin
       edge, placement for routability (attempt 4) and boxes for the lane units.
     - The global-route probe of each kept placement (``make e0_groute_probe``: overflow,
       each layer's use at every mouth, the congestion map), the overflow after the tree in
       every attempt, run r18, and ``doc/e0_congestion.png``.
   * - E2
     - Revision E0. C0's gate-activity check cannot serve E0: its locked bounds fix the
       turnarounds, so a correct E0 with a stage added into the inner SISO fails every inner
       gate, and C0's target simulates C0's RTL, so an E0 with lane 1's inner gate held open
       passes both goals.
     - medium
     - E0's own copy of the check (``tests/pins/cpm_rx_e0_gates_tb.sv``) on E0's RTL, with
       bounds from E0's turnaround, which is C0's (``tests/pins/e0_gate_bounds.svh``), and C0's
       five faults applied to E0's RTL as its failing cases.
     - ``make e0_gate_check`` and ``make test_e0_gate_check`` in CI (``check_e0_function``).
   * - E3
     - Revision E0. The route stage stops on any overflow, so three attempts at 72% that each
       overflow leave no routed database, while the die bound admits a start near 70%.
     - medium
     - After the attempts at 72%, the start steps down by whole rows to the lowest figure
       within the die bound, 69.88%, and the 72% stays listed as missed in the README.
     - ``make e0_outline_check`` at 70% with its failing case, the four attempts at 72% in
       run r18 (``e0/attempts``), and the README's open items.
   * - E4
     - Revision E0. "Every lane unit in its band" had no working means: fences over bands
       stopped D0's placer (GPL-0303), and free placement pulls lane registers towards the
       shared units.
     - low
     - Each SISO's recursion and each decision register stay in their band, and every other
       lane register within 250 um of it, held by small regions where the first placement
       leaves them out (``flow/lane_band_regions.tcl``).
     - ``make e0_lane_bands`` and its failing case ``make test_e0_lane_bands``, with the
       crossings beside C0's and D0's in run r18.
   * - E5
     - Revision E0. The 2.03 ns insertion aim does not follow from E0's die: a core 7% smaller
       takes at most about 0.14 ns off C0's 2.414 ns.
     - low
     - Aim at about 2.3 ns at no more than C0's 14.7 mW of clock power.
     - The clock figures beside C0's and D0's in the specification ("Clock tree of E0") and
       run r18.
   * - E6
     - Closure of E0. A spare group fixed at the edge of the region that holds its flops cannot
       be within 60 um of them: the check measures from the group's centroid to the flops'
       centroid, and a decision register's box of 512 flops at 0.65 is about 224 um square, so
       its edge stands about 112 um from the centroid (release 5.0: 78 to 145 um). No region
       exists before the first global placement.
     - high
     - After the first global placement each region that holds a recursion or a decision
       register is sized with its group's room added and keeps a hole for the group, at its
       centre and, after the second placement, at its flops' centroid; the spare cells stage
       places the group in the hole and fixes it there (``flow/lane_band_regions.tcl``,
       ``flow/spares.tcl``).
     - ``make e0_spare_check`` within ``check_e0_layout`` in CI, with its failing case, and the
       reach on the placed database in run r20.
   * - E7
     - Closure of E0. The power aim added overlapping shares and left one cause of the tree's
       excess in place: the per-unit table charges each tree cell to the units below it, so
       the tree's +2.31 mW and the lanes' +3.02 mW add to more than the 4.12 mW that E0 drew
       over C0, and fixing the SRAM lead alone leaves the insertion at about 2.51 ns.
     - high
     - Power read by class, internal and switching, before and after the fixes. The tree's
       causes removed: the SRAMs clocked early by a gate copy of their own on a short branch
       (``flow/macro_gates.tcl``) instead of every register delayed, and the SISO control
       boxes and metric slices, which split the gates' leaves and which 69.88% no longer
       needs, removed. Leaf buffers placed inside the boxes of boxed registers
       (``flow/region_leaves.tcl``) were tried and left 10 gcells over at global route; the
       kept layout leaves them to the tree builder, which clusters its sinks by
       place.
     - The tree by level and cell master beside C0's and D0's, and power by class and lane
       beside C0's and 5.0's, in run r20 (``scripts/clock_tree_levels.py``,
       ``scripts/power_table.py``).
   * - E8
     - Closure of E0. Moving lane 1's inner SISO into its own band acts on no cause: C0 has the
       same split between band 1's channel and the east strip, and the move adds cells to the
       east strip, where every 72% attempt overflowed.
     - medium
     - Dropped: only the recursions are boxed.
     - Power by lane and class against C0's in run r20.
   * - E9
     - Closure of E0. A recursion box collides with its SISO control box: the control box is
       centred on the metrics and the lane band script refuses overlapping regions, so a box
       holding the metrics stands about 95 um from the control box, at the token pipeline's
       reach of 100 um.
     - medium
     - One region per SISO recursion holds its metric registers, the add-compare-select logic
       in front of them and its token pipeline, with room for its spare group, in place of the
       slice and the control box.
     - ``make e0_lane_bands``, ``make e0_spare_check`` and the token fan-out class of the
       timing table in run r20.
   * - E10
     - Closure of E0. The energy figure and the recovery fallback failed at their own numbers:
       30,500 nJ over 265,633 ns is 114.82 mW, and power recovery keeping 0.1 ns left 5.0's
       layout at 115.003 mW, never recovering more than 0.14 mW against the 0.17 mW lacking.
     - low
     - The bound stated as 114.82 mW; fixes judged on power as routed with recovery off;
       recovery, if used, keeps at least 0.1 ns; a miss after three well-founded attempts
       stays listed with its figure and cause.
     - Sign-off's ``power_mw`` and ``workload_energy_nj``, and the power as routed, in run r20.

The reading also went through the following without finding a fault: the four
sequential passes never put two accesses on one memory port in a cycle and never read an
LLR or metric word before it is written; the alignment leaves the previous decision at
position 0; the decode schedule; the resets, the four-phase handshake and the scan plan;
the add-compare-select loop at about 6.5 ns of 7.75 ns by a gate-delay estimate; the
3.6 ns output port; hold on the register port, which needs about 2 ns of delay cells.
Static IR drop could not be checked from the plan, which gave no strap widths.

For A2 the reading also went through the following without finding a fault: the spread
bound with the new start (62, 92 and 122 at steps 0 to 2, and an exhaustive search of
four steps that reaches 92), the 10-bit branch totals of the extrinsic output (within 212)
and the alpha normalisation, raw index 0 as a real step of every burst, the direction in
stage 3 while ``start`` is high, passes back to back, bursts of one iteration, the start
parity, hold of the added gate, and the reset values of ``start`` and ``stage_backward``.

For C0 the reading also went through the following without finding a fault: the sample
interface at 1.75 ns inside the block, the decoded output at 3.35 ns and the register port,
the lane-time bound (17,361 cycles), the scaling of power to 7.2 ns, the die area against the
frozen outline, the macros' input setup and hold with an early clock, the capture flops'
hold at the fast corner, the 256x64 read, the gating checks with the gates at their branch
points, scan shift at 40 ns, reset recovery and the synchronizers at 7.2 ns, and the cost
of a stage for the shortest and longest bursts.

For D0 the reading also went through the following without finding a fault: the dispatcher
and order queue with two lanes (the order-full terms become unreachable, which coverage
shows at ``d0/rtl/dispatcher.sv`` lines 400 to 403), the workload's lane cycles with three
bursts a lane, the size and outline arithmetic, the power estimate against 100 mW, pin order
and ports against A0 on a smaller die, the SRAM schedule and the port-register windows, the
IR drop, timing at 7.2 ns, scan shift at 25 MHz and CI time.
