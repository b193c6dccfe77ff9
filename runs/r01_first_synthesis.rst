r01: first synthesis at full size
=================================

The first synthesis of the complete RTL, with three lanes, gave 120,890 cells. That run
used the inner SISO before its second pseudo-symbol was corrected. At commit af7d6e2
(RTL of 7164252 and dbfbe74) the same script gives 114,407 cells, 17,085 of them
registers, and 3,288,238 um2 with the macros. The synthesis estimate meets 8.0 ns with
0.05 ns to spare.

======================  ===========  ==========
unit                    cells        share
======================  ===========  ==========
one lane                about 36,900  32%
 of it inner SISO       about 15,100
 of it Laurent filter   about 11,300
 of it outer SISO       about 4,900
 of it decision reg.    about 2,300
top without lanes       about 6,100   5%
======================  ===========  ==========

The unit figures come from synthesis of each unit alone. LANES stays at 3, since 114,407
is nearer the planned 100,000 than the roughly 80,000 that two lanes would give, and it
is below the 150,000 synthesized cells that sign-off fits on this machine, so the rule of
finding R10 does not apply. The specification's planned size is now about 115,000 cells.
Scan adds no cells but grows every flop from 49 to 64 um2.
