r10: routed timing as sign-off times it, and hold repaired to its margin
=========================================================================

Up to r07 the flow's routed timing read +0.050 ns of hold at the fast corner where sign-off
read +0.008 ns, on lane 2's observation-buffer write data. Setup agreed within 20 ps. We
compared the two at the ten worst setup and the ten worst hold endpoints of sign-off, term
by term, with ``scripts/timing_correlation.tcl`` on one layout, the layout of r07 as rebuilt byte
for byte from commit 30ba8dc. The session and the libraries were ruled out first: the flow's
session with both corners loaded and a session with one corner, as sign-off has, gave the
same slack to 0.1 ps with either SPEF. The whole difference was in the parasitics.

Two causes were found in them.

* The platform's ``setRC.tcl``, which the placement, clock-tree and routing stages source
  for their estimates, writes its via resistance into the database: 2 ohm a cut on Via1 to
  Via4, a tenth of the LEF's 20 ohm. The flow's extraction then took the low value, while
  sign-off sets the cuts to the LEF's. The clock nets to the SRAMs' clock pins have the most
  vias, so the SRAMs' clock arrived 40 to 85 ps earlier in the flow than at sign-off, which
  credited every SRAM input with hold that it does not have.
* One nominal extraction was read at both corners. Sign-off scales the kit's nominal rules
  to 1.12 times the capacitance at the slow corner and 0.88 times at the fast one.

With both mended in the layout tool's own extraction, hold still read up to 6 ps more than
sign-off (12.9 against 7.9 ps at the worst endpoint). The flow now extracts the routed DEF in
OpenROAD with the kit's rules, as sign-off does, and writes one SPEF a corner by the SPEF's
capacitance unit (``flow/extract.tcl``, ``flow/rcx.tcl``). The ECO stage reads those files,
and so does every later stage and view.

Slack in ps at sign-off's twenty endpoints, layout of r07 (L is ``gen_lane``; the last
column is old flow minus sign-off for the capture clock arrival, the term that moved most):

=========================================  ========  ========  =========  ========  ==========
endpoint                                   sign-off  old flow  vias set   as now    capture
=========================================  ========  ========  =========  ========  ==========
setup L[0].u_metric.read_data[58]/D         632.6     616.5     632.2      632.6     -142.3
setup L[0].u_metric.read_data[1]/D          635.0     654.1     644.0      635.0     -104.5
setup L[0].u_metric.read_data[63]/D         635.5     620.6     635.6      635.5     -141.1
setup L[0].u_metric.read_data[6]/D          636.8     638.8     637.8      636.8     -121.3
setup L[0].u_metric.read_data[57]/D         638.3     620.7     636.4      638.3     -142.3
setup L[0].u_metric.read_data[2]/D          638.6     657.1     647.0      638.6     -104.4
setup L[0].u_metric.read_data[0]/D          638.7     656.6     645.6      638.7     -104.3
setup L[0].u_metric.read_data[61]/D         639.8     623.6     638.9      639.8     -141.4
setup L[0].u_metric.read_data[59]/D         640.0     622.8     638.4      640.0     -142.2
setup L[0].u_metric.read_data[60]/D         640.2     624.5     639.9      640.2     -141.4
hold L[2].g_obs[0].u_obs A_DIN[20]          7.9       50.2      43.0       7.9       -83.8
hold L[0].g_obs[1].u_obs A_DIN[24]          36.0      67.6      72.7       36.0      -38.1
hold L[1].g_obs[1].u_obs A_DIN[33]          41.8      77.4      78.6       41.8      -48.7
hold L[2].u_llr_io A_DIN[0]                 44.9      74.2      70.8       44.9      -67.2
hold L[2].g_obs[1].u_obs A_DIN[33]          46.9      72.2      82.2       46.9      -66.5
hold L[1].g_obs[1].u_obs A_DIN[39]          47.5      82.2      82.4       47.5      -48.7
hold L[0].u_metric A_DIN[14]                48.0      63.1      93.5       48.0      -46.3
hold L[0].u_llr_oi B_ADDR[2]                49.0      70.9      75.4       49.0      -43.9
hold L[0].u_llr_io A_DIN[13]                52.2      73.1      65.6       52.2      -59.8
hold L[1].g_obs[1].u_obs A_DIN[53]          53.6      87.7      91.9       53.6      -48.3
=========================================  ========  ========  =========  ========  ==========

"vias set" is the layout tool's extraction with the LEF's cut resistance and one nominal
file. On the setup side the SRAM read paths launch and capture on the same tree, so the
early clock of the old flow cancelled out (launch -130 ps, capture -104 to -142 ps). The
other terms moved by under 10 ps, except the cell and net delays of paths whose drivers see
other loads (up to +45 and -23 ps), and the LLR store's hold requirement on one pin (-24 ps
at a faster clock slew). The remaining difference at all twenty endpoints is 0.0 ps, and
also after the ECO below on the new layout (same endpoints, 0.0 ps at each).

The ECO stage used to repair only a negative slack, so the 0.05 ns margin of
``flow/settings/route.tcl`` was never used. It now repairs every endpoint below 0.065 ns,
which leaves room for its own routes. On the routed database it found 20 endpoints below the
margin, all SRAM inputs, and inserted 569 hold buffers and resized 106 cells. Detailed
routing ended with no violation. The SRAM write-data paths reached the margin with buffers
alone, so the macros' clock arrival was not moved.

Sign-off's timing checks on the new layout (``--only timing,routing``), commit eb069c6:

===========================  ===========  ===========
figure                       before (r07)  after
===========================  ===========  ===========
setup, slow, func (ns)       +0.632       +0.632
hold, fast, func (ns)        +0.008       +0.093
hold, fast, shift (ns)       +0.008       +0.093
hold, typical, func (ns)     not read     +0.173
cell area with macros (um2)  3,738,456    3,742,631
wire length (um)             6.81e6       6.82e6
===========================  ===========  ===========

The flow's final report reads the same: ``worst slack max 0.632``, ``worst slack min
0.093``. The OpenROAD extraction adds about 40 s a call, three calls a build.
