r19: revision E0 and release 5.0
================================

E0 is C0 in a smaller die (specification, "Revision E0"). Run r18 took it from the first
synthesis through the attempts at 72% to the layout carried forward at 69.88% and recorded
its figures. This record gives the release run, the rebuilds of the earlier revisions and
the CI dry run.

Sign-off
--------

``make signoff_e0 THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of 71aa64e, with an
empty build folder, rebuilt A0's layout (whose final DEF gives the pin order and ports that
E0 keeps) and E0's, ran E0's project checks (reset and pin checks, the gate-activity check
with C0's five faults on E0's RTL, the survivor checks, the outline, lane band, edge flop,
floorplan, clock and scan-shift checks and the spare check's failing case, each with its
failing case, and the routed equivalence) and then every sign-off check, in 1,624 (the whole make, with A0's and E0's layouts and the project checks, about 2,640) s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  slack        39 of 39 items passed, 415 s
    PASS  gatesim      24 of 24 items passed, 524 s
    PASS  frozen       2 of 2 items passed, 535 s
    PASS  power        4 of 4 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 760 s
    PASS  ir           2 of 2 items passed, 926 s
    PASS  routing      6 of 6 items passed, 987 s
    PASS  lvs          12 of 12 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  mutants      2 of 2 items passed, 1353 s
    PASS  rtl          7 of 7 items passed, 1624 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail workload_energy_nj: 30546 (at most 30500) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cpm_rx_e0 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The lines of the other eleven checks that passed (placement, grid, antenna, parasitics,
electrical, corners, macros, constrained, exceptions, sdc) are left out above. E0 is not
signed off: its one open item, the workload energy in ``signoff/pending``, fails under the
release bars, as the configuration's pending list says it must. Every other check passed.

The goals read::

    bench_lane_cycles    16681 (at most 18500)
    lane_time_us         120.1 (at most 125)
    die_area_um2         5.2289e+06 (at most 5.23e+06)
    power_mw             114.99 (at most 115)
    workload_energy_nj   30546 (at most 30500)

The workload run printed its clk period of 7.200 ns, and the power run covers 265,633 ns of
it. The lock was compared, and the pending list holds the single row for the energy. The
setup slack is +0.072 ns and the hold slack +0.112 ns in both modes, the static drop 0.098%
on VDD and 0.099% on VSS, and every figure equals the recording run's of run r18.

E0's final DEF came out byte for byte as in the working build of run r18 (``8b7fffb0...``),
and as in the CI dry run below.

The notes of the run: the kit's extra DRC rules were not run (a release of over 10,000
cells); ``rtl`` is not a full proof, which the routed equivalence covers with every point
proved, scan held off; the power run's activity has no cell delays, so glitch power is left
out; the two surviving mutants are those that ``make e0_survivor_checks`` answers.

Earlier revisions
-----------------

The CI dry run below rebuilt A0 (``f4928484...``), A1 (``0b06be3c...``) and A2
(``34b1d206...``) byte for byte. B0's, C0's and D0's layouts were rebuilt in the working
build with this commit's flow files (the stages whose inputs had changed since their last
build re-ran: the tree stage and the ECO stage of B0 and C0, the ECO stage of D0) and came
out byte for byte::

    8c141b0d95a254efb740807a0369a826e07dffcf9c8b410f57b037935041aa0f  build/b0/flow/final.def
    f1498f253e4bda547fcacd4f1b11b626dd4f745af3e7c006adcd970b6aca9bff  build/c0/flow/final.def
    1371a741378fcbe9a9b4b7f2852865f0b7a8fad4d3c035cd203d379dba6be6dc  build/d0/flow/final.def

``make released_revisions``, which also reruns their function parts, coverage, mutants,
checks and equivalence, was not run for this release, and their views were not rebuilt.

CI dry run
----------

``.ci/run`` on a fresh clone of 71aa64e with an empty HOME passed in 1,426 s, sharing the
machine with the release run above::

    check_a_function: exit 0, 314 s
    check_a_layout: exit 0, 1414 s
    check_e0_function: exit 0, 774 s
    check_e0_layout: exit 0, 929 s
    check_released: exit 0, 289 s
    CI took 1426 s
    1 passed, 0 failed

It rebuilt A0, A1, A2 and E0 (``8b7fffb0...``) byte for byte.
