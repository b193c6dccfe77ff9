Runs
====

One row a run that decided something. Figures are at the slow corner (1.08 V, 125 C) in
mode ``func`` with 5% OCV and the specified uncertainties unless the row says otherwise.
Placed timing uses ideal clocks. The records beside this file give the paths, the
diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - :doc:`r01_first_synthesis`
     - 7164252 and dbfbe74 (RTL)
     - synthesis
     - +0.05 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 114,407 cells, 3.288 mm2 with macros
   * - :doc:`r02_first_placement`
     - af7d6e2
     - detailed placement
     - +0.55
     - 0
     - -0.59 (before the clock tree)
     - not routed
     - not routed
     - 3.631 mm2 placed, 63% of the core
   * - :doc:`r03_first_route`
     - d362f96
     - GDS
     - +0.585 (extracted)
     - 0
     - +0.035 (fast, extracted)
     - 0
     - 0
     - 3.746 mm2, 65% of the core
   * - :doc:`r04_first_signoff`
     - 99cecf3
     - whole sign-off run
     - +0.579
     - 0
     - +0.004 (shift, fast)
     - 0
     - 0 (DRC and LVS pass)
     - 2.206 mm2 of cells, 64.9%
   * - :doc:`r05_port_buffers_and_power`
     - abe9112
     - sign-off timing, electrical, power and IR drop
     - +0.632
     - 0
     - +0.008 (fast)
     - 0
     - 0 (router)
     - 3.738 mm2 with macros, 65% of the core
   * - :doc:`r06_clean_signoff`
     - 852916a
     - whole sign-off run from a clean checkout, recorded
     - +0.632
     - 0
     - +0.008 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 2.198 mm2 of cells, 5.772 mm2 core
   * - :doc:`r07_signoff_pass`
     - 08aaea4
     - whole sign-off run from a clean checkout, SIGNOFF PASS
     - +0.632
     - 0
     - +0.008 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 2.198 mm2 of cells, 5.772 mm2 core
   * - :doc:`r08_bench_gaps`
     - b40a1e6
     - testbench and pin checks on the frozen RTL, mutants
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 26 of 30 and 20 of 20 mutants caught at the ports, three more by the pin checks
   * - :doc:`r10_timing_correlation`
     - eb069c6
     - sign-off timing and routing on the ECO's layout
     - +0.632
     - 0
     - +0.093 (fast, both modes)
     - 0
     - 0 (router)
     - 3.743 mm2 with macros, 569 hold buffers added
   * - :doc:`r09_a1_eco`
     - 5bf3c87
     - A1 ECO, equivalence, frozen and layout checks, sign-off slack
     - +0.635
     - 0
     - +0.093 (fast)
     - 0
     - 0 (router)
     - no cell added, moved or resized; 174 nets changed
   * - :doc:`r11_release_1_0`
     - 92f55ba (A0), 98ed8f3 (A1)
     - release sign-off of both revisions from clean checkouts, SIGNOFF PASS
     - +0.632 (A0), +0.635 (A1)
     - 0
     - +0.093 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 2.202 mm2 of cells, 5.772 mm2 core, both revisions
   * - :doc:`r12_release_1_1`
     - e43bbbe (A2)
     - A2 ECO, checks and release sign-off from a clean checkout, SIGNOFF PASS
     - +0.635
     - 0
     - +0.093 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - no cell added, moved or resized; 26 nets changed, 7 spare cells taken
   * - :doc:`r13_release_2_0`
     - cf0cd69 (B0)
     - B0 from the power table to release sign-off from a clean checkout, SIGNOFF PASS
     - +0.584
     - 0
     - +0.108 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 2.214 mm2 of cells, 103.1 mW on the workload
   * - :doc:`r14_c0_timing`
     - 76ee253 (B0 at 7.2 ns)
     - B0's routed layout timed at C0's 7.2 ns, sign-off ``slack``
     - -0.216
     - -21.11
     - +0.108 (fast)
     - n/a
     - n/a
     - 276 of 35,309 endpoints fail, six classes
   * - :doc:`r14_c0_timing`
     - f52220a (C0 run 3; runs 1, 2 and 4 were its working tree)
     - C0 at 7.2 ns through GDS, four layouts; run 3 kept
     - +0.182 (run 3)
     - 0
     - +0.068 (fast, both modes)
     - 0
     - 0 router markers
     - 2.225 mm2 of cells, 110.9 mW on the workload
   * - :doc:`r15_release_3_0`
     - 37ffe55 (C0)
     - C0 release sign-off from a clean checkout, SIGNOFF PASS
     - +0.182
     - 0
     - +0.068 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 2.225 mm2 of cells, 110.9 mW on the workload

   * - :doc:`r16_d0_layout`
     - working tree before b482a94 (the fence script was not kept)
     - D0 with lane fences, stopped in global placement (GPL-0303)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none placed
   * - :doc:`r16_d0_layout`
     - b482a94 (D0)
     - D0 from synthesis to GDS at 7.2 ns, and a sign-off run of its layout
     - +0.126
     - 0
     - +0.103 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 1.534 mm2 of cells, 4.01 mm2 die, 78.9 mW on the workload
   * - :doc:`r17_release_4_0`
     - 89777c5 (D0)
     - D0 release sign-off from a clean checkout, SIGNOFF PASS
     - +0.126
     - 0
     - +0.103 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 1.534 mm2 of cells, 4.01 mm2 die, 78.9 mW on the workload
   * - :doc:`r18_e0_layout`
     - 304061d to 73e5dc4 (E0)
     - E0 at 72% (four plans, each stopped before detailed routing) and at 69.88% to GDS,
       and a recording sign-off run
     - +0.072
     - 0
     - +0.112 (fast, both modes)
     - 0 at 69.88%; 1 to 6 gcells in each plan at 72%
     - 0 router violations
     - 2.224 mm2 of cells, 5.23 mm2 die, 114.99 mW and 30,546 nJ on the workload (over
       30,500 nJ)
   * - :doc:`r19_release_5_0`
     - 71aa64e (E0)
     - E0 release sign-off from a clean checkout, SIGNOFF FAIL on the open energy goal alone (30 passed)
     - +0.072
     - 0
     - +0.112 (fast, both modes)
     - 0
     - 0 (DRC and LVS pass)
     - 2.224 mm2 of cells, 5.23 mm2 die, 114.99 mW and 30,546 nJ on the workload
   * - :doc:`r20_e0_closure`
     - 1692d2f to 2f297ae (E0)
     - 5.0's E0 read beside C0 and D0 by class and tree level; about forty layouts of the
       closure from the working tree; the kept one to GDS with a recording sign-off run
     - +0.038
     - 0
     - +0.072 (fast, both modes)
     - 5 gcells one track over the adjusted capacity, accepted (1 to 2,653 in the others)
     - 0 router violations
     - 2.231 mm2 of cells, 5.23 mm2 die, 112.33 mW and 29,839 nJ on the workload, as
       routed
   * - :doc:`r21_release_5_1`
     - 2f297ae (E0)
     - E0 release sign-off from a clean checkout, SIGNOFF PASS (31 passed); B0 to D0
       rebuilt by ``released_revisions``; CI dry run of 3a7adfa; E0's routed equivalence
     - +0.038
     - 0
     - +0.072 (fast, both modes)
     - 5 gcells, as in r20
     - 0 (DRC and LVS pass)
     - 2.231 mm2 of cells, 5.23 mm2 die, 112.33 mW and 29,839 nJ on the workload
   * - :doc:`r22_release_5_2`
     - 27f83c3 to 015ee96, 7d972e0 (A0 to E0)
     - register port ECO on every closed layout, routed netlists proved equal to the mended
       RTL, record renewed; release sign-off PASS for A0 (30 passed), A1, A2 and E0 (31 each) at
       015ee96, and for B0, C0 and D0 (31 each) at 7d972e0; hand-off views rebuilt and checked
     - +0.632 (A0), +0.038 (E0)
     - 0
     - +0.093 (A0), +0.068 (C0, D0)
     - 0 (changed nets only routed)
     - 0 (router's check of each whole layout)
     - 19 or 20 spare cells taken a revision

``signoff.csv`` holds the figures of the last recorded sign-off run of each revision,
written by ``signoff run ... --record``. ``spare_cells.csv`` holds the spare cells of each
revision in the same form, written by ``make spare_usage`` (``scripts/spare_usage.py``),
since sign-off does not count spare cells.
