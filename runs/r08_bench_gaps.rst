r08: testbench gaps and the surviving mutants
=============================================

The RTL is the frozen commit dbfbe74 throughout. Sign-off's mutant check had left four
survivors, and the specification listed two gaps of the testbench: commits cut short by a
reset were tested at two phases only, and ``reg_ack`` was bounded in ``reg_clk`` edges
alone. This record covers the tests that close the gaps, the checks added for the
survivors, and the changed copies of the RTL on which each new test was seen to fail.

We first tried to put the survivors' checks into the testbench itself, in a copy of the
repository. Sign-off's design check refuses both a hierarchical reference and a ``bind``
into the design::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/cpm_rx_tb.sv:75 dut.gen_lane
    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/pin_checks_bind.svh:18 bind sg13g2_slgcp_1, tb/pin_checks_bind.svh:19 bind RM_IHPSG13_2P_512x16_c2_bm_bist

The ``bind`` version passed the bench check, but in the gate-level runs the netlist is
flattened and the bound clock-gate checker found no cell. A guard in that copy turned this
into a failure in every run on both netlists::

    FAIL  gatesim      0 of 4 items passed, 253 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: workload at 295113.3 ns (cycle 36889): no gate check, after: gate stopped cycles 0

So the lane clock, SRAM clock and metric store checkers went into a testbench of their own
(``tests/pins``), which binds them around the twelve-run testbench and runs in the
four-state simulator under ``make pin_checks``. It passes all twelve runs on the frozen
RTL. Sign-off does not run it, so its draw still lists the three mutants that only these
checkers catch. The fourth survivor, the inner SISO's redundant ``pass_done`` term, is
equivalent, and the specification now gives the reason.

The testbench gained three tests: ``reg_ack`` bounded in ``clk`` cycles (the third
``reg_clk`` edge after the core's third ``clk`` edge), commits swept through the phase
bins with each reset kind at 80 ns in every cycle of the commit and in its copy cycle, and
core resets in the middle of the lanes' first outer passes. The host model had to change
for the commit sweep: a commit whose request is dropped in a register port reset now
leaves both the old and the new set possible until the active set is read, where before
the model took the new set as certain. The first run of the sweep on the frozen RTL failed
on exactly that::

    BENCH FAIL: phases at 544723.4 ns (cycle 68090): register port reset in cycle 0 of a commit in phase bin 6, request dropped: the active set reads TAPS0_LO/CONTROL 00000000/00000808, which no commit left (possible: cc683663/00000806)

With the model fixed, all twelve runs pass, and so do sign-off's checks of the testbench,
on the RTL and on both netlists::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  gatesim      24 of 24 items passed, 382 s

``make pin_checks`` takes about 25 s for the twelve runs and ``make test_pin_checks`` about
8 s.

The mutant check on the final testbench (``--only mutants``, 404 s) drew the four
survivors that the specification had listed, and gave the same counts as before::

    PASS  mutants      2 of 2 items passed, 404 s
            note: survivor 0 (all): rtl/inner_siso.sv:637: gen_lane[0].u_lane.u_inner.stage_valid[7] stuck at 1 in 'stage_valid[7] & stage_last[7]', in the logic of gen_lane[0].u_lane.u_inner.pass_done
            note: survivor 4 (all): rtl/outer_siso.sv:61: gen_lane[2].u_lane.u_outer.stage_valid is never reset
            note: survivor 14 (all): rtl/clock_gate.sv:10: gen_lane[0].u_lane.u_clock_gate.test_enable inverted at pin SCE of gen_lane[2].u_lane.u_clock_gate.u_gate
            note: survivor 15 (all): rtl/sram_dp_512x16.sv:19: gen_lane[0].u_lane.g_obs[0].u_obs.clk inverted at pin A_CLK of gen_lane[0].u_lane.u_llr_oi.u_macro

Its proof of survivor 0 ran out of its time without an answer. Survivors 4, 14 and 15 were
each applied by hand to the instance that sign-off drew, and the pin checks failed on each.

Failing cases, each on a copy of the RTL outside ``rtl/``:

.. list-table::
   :header-rows: 1

   * - changed copy
     - testbench before
     - testbench after, or the pin checks
   * - core request synchronizer one flop longer
     - 12 of 12 runs pass
     - 0 of 12 pass: ``reg_ack is still high at the third reg_clk edge (613.3 ns) after
       the third clk edge (572.0 ns) after the shell's edge at 553.3 ns``
   * - taps copied a cycle after the rest, under a flag that the register port reset
       also clears
     - 12 of 12 runs pass
     - ``phases`` fails: ``register port reset in cycle 1 of a commit in phase bin 12,
       request dropped: the active set reads TAPS0_LO/CONTROL 00000000/00000507, which
       no commit left``
   * - active set also cleared by the register port reset
     - ``reset_reg`` and ``reset_both`` fail
     - the same two, and ``phases``: ``register port reset in cycle 5 of a commit ...
       the active set reads TAPS0_LO/CONTROL 00000000/00000808, which no commit left``
   * - clock gate's test enable inverted (every lane, and lane 2 alone as drawn)
     - passes (survivor)
     - ``u_clock_gate.u_gate: the gated clock pulses while the lane is idle``
   * - LLR store's port A clock inverted (every store, and lane 0's outer-to-inner
       store alone as drawn)
     - passes (survivor)
     - ``u_port_a_check rises at 1864.0 ns, where clk last rose at 1860.0 ns``
   * - outer SISO's ``stage_valid`` out of its reset (every lane, and lane 2 alone as
       drawn)
     - passes (survivor)
     - ``u_metric.u_macro is written at edge 2 of its clock after a core reset``, in
       each of the three lanes

=====================================  ==========================  ==========================
figure                                 before (commit 30ba8dc)     after
=====================================  ==========================  ==========================
bench runs, run time of all            12, 4.2 s                   12, 4.9 s (4.7 s in
(``scripts/run_bench.py``)                                         sign-off's bench check)
mutants caught, all / control          26 of 30, 20 of 20          26 of 30, 20 of 20
survivors caught by a project check    0                           3 (pin checks)
coverage, lines / branches             98.2% / 96.8%               98.2% / 96.8%
commits cut by a reset                 2 phases                    192 points, 16 bins
resets in a commit's copy cycle        not placed                  6, 6 and 7 by kind
``reg_ack`` bound                      3rd or 4th ``reg_clk``      also the exact edge
                                       edge                        from the core's side
=====================================  ==========================  ==========================

What is left open: the pin checks run on the RTL alone, not on the netlists, and sign-off
will go on listing their three mutants as survivors. The inner SISO's mutant is shown
equivalent by the argument in the specification, not by a proof. The interface
description already gave both counts that the ``clk`` bound rests on, so it was not
changed.
