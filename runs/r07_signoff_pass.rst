r07: first SIGNOFF PASS
=======================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 08aaea4, with an empty
build folder, 8 cores, 54 minutes. The pending list was empty, and the testbench had its
twelve runs with the ``reg_ack`` bounds and the phase sweep. The rebuilt DEF is again byte
for byte the working layout's (commit abe9112), and the recorded figures are the same as
those of r06.

The project's checks::

    63 passed in 16.90s
    reset_xcheck: PASS
    floorplan check passed
    spares: PASS
    clocks: PASS
    scan shift: 16 passed, 0 failed

Sign-off::

    PASS  bench        16 of 16 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  slack        39 of 39 items passed, 1003 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  power        4 of 4 items passed, 1575 s
    PASS  ir           2 of 2 items passed, 2237 s
    PASS  mutants      2 of 2 items passed, 2397 s
    PASS  rtl          7 of 7 items passed, 2543 s
    PASS  drc          3 of 3 items passed, 2629 s
    PASS  lvs          12 of 12 items passed, 2853 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpm_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==============================  ===============================
figure                 r06 (commit 852916a)            r07 (commit 08aaea4)
=====================  ==============================  ===============================
verdict                FAIL (stale pending row)        PASS
bench runs             11                              12
mutants caught         26 of 30, 19 of 20              26 of 30, 20 of 20
coverage               98.2% lines, 96.8% branches     98.2% lines, 96.8% branches
setup / hold           +0.632 / +0.008 ns              +0.632 / +0.008 ns
=====================  ==============================  ===============================

What the pass leaves out, as sign-off notes it:

- The kit's extra DRC rules are not run, as at a release of a block of over 10,000 cells.
- The ``rtl`` check is not a full proof. 1,387 of its 57,008 compare points (the inner
  SISOs' extrinsic write data among them) rest on 64 random runs of 20,000 cycles, with no
  difference found. The separate equivalence check of the routed netlist against the RTL,
  which CI runs, does prove every point, with ``scan_en`` and ``test_mode`` held at 0.
- Both the ``rtl`` and ``equiv`` checks compare only with ``scan_en`` and ``test_mode`` at 0,
  and leave out the 16 scan outputs. The scan shift check covers the chains.
- Power is from a zero-delay simulation of the workload, so glitch power is left out.
- Hold at the fast corner has 8 ps of margin (write data into lane 2's observation buffer).
- Four mutants survive. The specification gives the reason that each cannot be caught at
  the ports.
