r06: make signoff from a clean checkout, recorded
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 852916a, with an empty
build folder, 8 cores: synthesis, the flow to the GDS, the project's checks and then every
check of the sign-off command, 61 minutes in all. The rebuilt DEF is byte for byte the
one of the working layout (commit abe9112). The project's checks all passed::

    63 passed in 19.68s
    reset_xcheck: PASS
    floorplan check passed
    spares: PASS
    clocks: PASS
    scan shift: 16 passed, 0 failed

Sign-off passed every check that applies, and its verdict is FAIL for one reason only,
the pending row for the missing record, which this same run wrote::

    PASS  slack        39 of 39 items passed, 967 s
    PASS  gatesim      22 of 22 items passed, 1211 s
    PASS  ir           2 of 2 items passed, 2114 s
    PASS  routing      6 of 6 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2212 s
    PASS  rtl          7 of 7 items passed, 2590 s
    PASS  lvs          12 of 12 items passed, 3018 s
    PASS  drc          3 of 3 items passed, 3115 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cpm_rx:record: remove the row
    SIGNOFF FAIL cpm_rx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv holds its 14 figures, and signoff/pending is now empty. The next whole
run is the first that can end with SIGNOFF PASS.

=====================  ==============================  ===============================
figure                 value                           limit
=====================  ==============================  ===============================
setup, slow, func      +0.632 ns                       >= 0
hold, fast             +0.008 ns (func and shift)      >= 0
lane time              16,681 cycles                   18,500
power, typical         190.8 mW                        none
IR drop VDD / VSS      0.11% / 0.16%                   3%
coverage               98.2% of lines, 96.8% of        90%
                       branches
mutants                26 of 30, 19 of 20 caught       85% and 70%
DRC, LVS               0 markers, 0 faults             0
=====================  ==============================  ===============================

This run used the testbench of commit 852916a, before the ``reg_ack`` return check, so it
caught 19 of 20 control mutants. The kit's extra DRC rules were left out, as sign-off also
does at a release of a block of this size.
