r04: first whole sign-off run
=============================

``signoff run signoff/cpm_rx.toml`` (every check, both modes, ``[decks] extra_rules =
false``) on the layout of commit 99cecf3, 8 cores, 50 minutes. The crossing entries were
added to the configuration while it ran, and the GDS was rebuilt for the next layout
after the DRC and LVS steps had read it.

Verdict SIGNOFF FAIL: 24 checks passed, six failed.

=============  =======  ==============================================================
check          result   figure or cause
=============  =======  ==============================================================
slack          pass     setup +0.579 ns (func, slow), hold +0.004 ns (shift, fast),
                        +0.029 ns (func, fast)
drc, lvs       pass     IHP main rules, extra rules left out
routing        pass     no router marker, open or short
equiv, rtl     pass     final netlist against synthesis and RTL, scan_en held low
clocks, sdc,   pass
constrained,
exceptions
crossings      fail     no ``[[crossing]]`` entries yet; passes with them (7 of 7, run
                        of commit fa8271d)
gatesim        fail     every bench run on the final netlist: ``scan_out is 0xf037 in
                        functional mode``
power, ir      error    the workload failed on the final netlist for the same reason
electrical     fail     ``port_buffers``: 50 input ports met logic with no buffer
record         error    no row in runs/signoff.csv yet
=============  =======  ==============================================================

The RTL ties ``scan_out`` low, and the interface description says it is low in
functional mode, but the stitched chains drove each scan output from its last flop. Each
chain now ends in an AND with ``scan_en`` (commit 5573095), and placement buffers the
input ports as well as the outputs. On that layout a run of ``gatesim`` and
``electrical`` gave::

    FAIL  electrical   18 of 19 items passed, 924 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[10], ...
    PASS  gatesim      22 of 22 items passed, 937 s

Nine scan outputs are still driven straight from their AND gate, which the port buffering
did not reach, and twelve on the layout of commit 4dd795b (sign-off timing in CI, where
all 39 slack items pass). That row stands in signoff/pending. Power and IR drop have not been
measured, because the only whole run could not simulate the workload on its netlist;
they are the next run's first result, together with ``--record``.
