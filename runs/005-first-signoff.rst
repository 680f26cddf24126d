005: first full sign-off
========================

The flow of commit dec7447 (c543e8b with the port terminals moved from TopMetal2 to
the Metal5 shapes of the bond pins and each Via4 cut under the row straps
doubled), rebuilt the chip from floorplan to GDS, and the sign-off command
judged it in full with the kit's extra DRC rules left out. The printed
summary is in 005-first-signoff.txt.

Twenty-five checks passed, among them slack (setup and hold in func, shift,
capture and mbist at the slow and fast corners with extracted parasitics,
hold slack 0.091 ns), clocks, routing, antennas, LVS, gatesim, equivalence,
rtl, crossings and structure. The misses, all in signoff/pending:

============  =============================================  ==========================================
Check         Figure                                         Cause
============  =============================================  ==========================================
grid, ir      no feed point on VDD, VSS, IOVDD, IOVSS        the supply pads carry no terminal, and the
                                                             configuration names no power.sources
drc           Activ density under 35% (global) and 25% in    the GDS has metal fill only; no Activ or
              9 windows; Metal1 to Metal5 under 25% in       GatPoly fill, and the east half beside the
              3 to 6 windows of 800 um                       notch is sparse
electrical    u_bank3 A_MEN slew 0.611 ns (limit 0.595);     repair runs on nominal extraction, the
              rebuffer19776 load 314.9 fF (limit 300)        check at maximum RC
record        no runs/signoff.csv yet                        recorded once a full run is accepted
============  =============================================  ==========================================

Power from the workload run is 65.8 mW. Cell area is 942,210 um2, wire
length 4.78 m. Not run: the kit's extra DRC rules (over an hour on this die),
IR for either load, the MBIST load's power.

Timing at the flow's final stage (nominal extraction), worst slack in ns,
TNS 0 everywhere; the sign-off's own figures at maximum and minimum RC all
pass as well:

==============  =========================  ============================
Mode            Slow setup                 Fast hold
==============  =========================  ============================
func, mbist     clk +0.73, out_clk +0.22   clk +0.09, out_clk +0.06
capture         clk +0.73, out_clk +0.22   clk +0.09, out_clk +0.06
shift           clk 0.00 (lockup latch)    clk +0.09
==============  =========================  ============================

Before the finishing repair on extracted wires, clk setup was -1.98 ns at
the slow corner after routing. Hold buffers grew from 651 after the tree
(0.75%) to 1,280 at the end (1.27% of 942,214 um2).

A trial outside the project, with feed points named on the ring-to-pad
straps, gave a static drop of 0.62% on VDD and 0.72% on VSS at the workload
power. It is not a measurement: the straps reach no VDD pad and only four
of the six VSS pads, and the pad ring's own rails were not modelled.
