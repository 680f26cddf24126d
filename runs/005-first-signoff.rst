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
