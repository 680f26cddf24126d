007: the flow at the sign-off's corners
=======================================

The flow of commit 3c3af91: the kit's cut resistances in the extraction, the
slow and fast scenes on wire capacitance scaled by 1.12 and 0.88, setup
repaired with 0.05 ns in hand, and the new ECO stage. Placement is the one of
run 006; the clock tree, routing and finish stages ran again. The GDS still
had the kit's metal fill only. The sign-off command ran slack, electrical,
grid, power and IR on it, and the testbench with coverage and mutants on the
RTL; make routed-sims ran the netlist simulations on final.v.

The flow ended with clk at +0.03 ns and out_clk at +0.05 ns at the slow
corner (maximum RC in its own timer), hold at +0.10 ns at the fast corner,
and the ECO stage found nothing to repair::

    eco: worst setup 0.000 ns at the slow corner, worst hold 0.070 ns at the fast corner
    eco: nothing to repair
    final: 1801 hold cells, 21579 um2 of 943662 um2 cell area (2.29%)

The worst setup items at 0.000 ns are the lockup latch scan_lockup_0, which
borrows time by design.

==============================  ==========================  =========================
Check                           Run 006                     Run 007
==============================  ==========================  =========================
slack                           75 of 78, clk -0.129 ns     78 of 78
worst output setup (func)       not read                    +0.087 ns (out_data[1])
worst hold                      +0.069 ns                   +0.089 ns (out_data[10])
electrical                      37 of 37                    37 of 37
grid                            not run                     11 of 11
==============================  ==========================  =========================

Both loads of the specification, each with the feed points on the twelve
core supply pads (typical corner):

==================================  ==========  ==========  ==========
Load                                Power       IR VDD      IR VSS
==================================  ==========  ==========  ==========
MBIST, all twelve SRAMs (port A)    122.7 mW    1.02%       1.12%
Decode with streaming fetch         65.9 mW     0.67%       0.71%
==================================  ==========  ==========  ==========

The MBIST window runs from 20,287 to 122,417 ns of the run (the March on
port A of every SRAM) and gives 78.1 mW in the macros; the workload window
from 510,965 to 2,835,594 ns. The limit is 1.6% at the load (2% at 1.25
times the load), so the worse load leaves 0.48 points.

The testbench passed all twelve runs with coverage and mutants (survivors 4,
18, 20, 29 and 95). Survivor 4 is new: it clears no_sink in every idle cycle
instead of at dec_start, and no_sink is read only after the next dec_start,
so no pin can tell the two apart. On the routed netlist, scan shift
passed on all eight chains (947 and 946 flops), MBIST took 20,493 cycles with
no failing SRAM, and no control output was unknown after reset.

Not run here: the DRC and LVS of this GDS, routing, antennas and the other
sign-off checks; run 008 runs them all on the layout with the new fill.
