r14: revision C0, timing at 7.2 ns and the first layouts
========================================================

C0 runs ``clk`` at 7.2 ns on B0's function, pins and outline (specification, "Revision
C0"). The work started from a timing table of B0's routed layout at the new period, and
every run below went from synthesis to GDS with the project's flow at 7.2 ns, four threads
(about 7 minutes each).

Timing table of B0 at 7.2 ns
----------------------------

``make c0_timing_table`` pointed a copy of C0's sign-off configuration at B0's files::

    FAIL  slack        38 of 39 items passed, 380 s
            fail setup/func/slow_1p08V_125C: -0.2163 ns (at least 0),
            gen_lane[1].u_lane.u_lane_ctrl.decode_buffer$_DFFE_PP0P_/Q to
            gen_lane[1].u_lane.u_inner.input_projection[0][0][9]$_DFF_P_/D;
            276 of 35309 endpoints miss, by 21.11 ns in all
    figures: period_ns=7.2 setup_slack_ns=-0.2163 hold_slack_ns=0.1084

The flow's timer put the same 276 endpoints into six classes (the table is in the
specification, "Timing at 7.2 ns"): lane control into the inner SISO (12, -0.218 ns), the
``llr_io`` and ``llr_oi`` reads (48 and 45, -0.203 and -0.182 ns), the metric store reads
(169, -0.136 ns), one outer add-compare-select endpoint (-0.027 ns) and one branch metric
endpoint (-0.006 ns). No hold endpoint failed at the fast corner in either mode. In B0 the
512-word macros are clocked 0.13 to 0.16 ns after their capture flops, so their reads
lose that too, and the worst path spends 2.6 ns in two weak cells that steer the
observation word (an ``a22oi_1`` into 140 fF and a ``nand2_1``).

Layouts
-------

=====  =====================================================  =======  =======  =========  =========  =========
run    change                                                 setup    hold     mean       buffers    clock
                                                              (ns)     (ns)     insertion  and        wire (mm)
                                                                                (ns)       inverters
=====  =====================================================  =======  =======  =========  =========  =========
1      B0's RTL and settings at 7.2 ns, SRAM clocks 0.55 ns   +0.063   +0.103   2.38       3,088      387
       early
2      grid spares on the lane's nearest gate, SISO control   +0.013   +0.102   2.29       3,136      358
       boxes fitted to their registers, read loads capped
3      ``obs_select`` at the inner SISO                       +0.182   +0.069   2.41       3,139      365
4      SRAM clocks 0.60 ns early                              +0.029   +0.103   2.56       3,179      366
=====  =====================================================  =======  =======  =========  =========  =========

Setup and hold are the flow's own after the ECO stage, at the slow and fast corners. In
runs 1 and 3 sign-off's ``--only slack,electrical`` read the same to the picosecond:
+0.0633/+0.1030 and +0.1823/+0.0685 ns. The mean insertion is that of ``clk`` at the slow
corner over every register, after routing (run 1 after the tree). The tree cells and clock
wire are the tree builder's own count at the tree stage; run 3's routed clock nets have
382 mm of wire (``scripts/clock_tree_summary.py``). Every run routed with no
overflow and no router marker, and the ECO stage found nothing to do in runs 3 and 4.

Run 1 met 7.2 ns at once, with the SRAM schedule of "Clock schedule of the 512-word SRAMs"
built by the tree (leads of 0.51 to 0.56 ns after the tree). Its worst path was still the
observation word into the inner SISO (+0.063 ns), which run 2's changes brought down to
+0.013 ns, through another placement. Run 3 then gave the select a register of its own,
``obs_select``, which lane control loads in the same cycle as ``decode_buffer``, so that
the 64-bit select is driven from a flop placed among its loads. An assertion in
``lane.sv`` holds the two equal, and the testbench passes with it. The class left the list
of endpoints under 0.3 ns, and the worst setup became the ``llr_oi`` read at +0.182 ns.

Run 4 asked the tree for 0.60 ns of lead instead of 0.55 to centre the leads in the window,
since run 3's smallest lead was 0.411 ns against the lower edge of 0.40. The mean insertion
rose by 0.15 ns with the lead, because the flops are balanced to the macros' arrival behind
the lane gate plus the lead, and the sample input ``smp_valid``, whose budget counts from
the mean, fell to +0.029 ns. The request went back to 0.55 ns. Run 3's settings built again
gave the same DEF (``f1498f25...``), which is the layout carried forward.

Two more tries on the tree changed nothing, each at the tree stage of run 3's placement:
``-clone_clock_gates`` made no copy of any gate, and non-default rules on every clock level
(``-apply_ndr full``) built the same latencies (1.880 to 2.472 ns) and left two gcells over
capacity in global routing. Neither was kept.

Clock tree
----------

The mean insertion at the slow corner stays at 2.3 to 2.4 ns, against the aim of A2's
2.03 ns, and run 3 keeps 2.41 ns. The root reaches the lane gates at 1.19 to 1.29 ns and the
unit gates at 1.39 to 1.86 ns, the gate cell (``sg13g2_slgcp_1``, the only scan clock gate of
the kit) adds 0.29 ns into its own tree, and the inner SISO's 2,100 flops take 0.9 ns below
their gate. The tree is balanced to the 512-word macros' arrival plus their lead, and the
macros hang behind the lane gate. Hanging the grid spares on the nearest gate shortened the
lane gate's tree, whose spare flops had spanned the lane (0.08 to 2.88 mm), and cut the
clock wire by 7%. The lower insertion of run 2 did not survive run 3's placement, so the
aim is missed and listed open in the README.
