004: first clock tree, route and GDS
====================================

The back-end stages of commit c543e8b were run on the placement of commit
ed4900b, in three attempts on one placement. The third reached a routed,
filled GDS with seal ring.

The second attempt failed a sign-off subset on three counts: setup -0.228 ns
on a blitter path once the router's extraction replaced the placement
estimates, two pins over the 300 fF load limit, and in shift mode the
in_clk port registers 1.50 ns from the mean clock arrival against the
limit of 1.2 ns (2% of the 40 ns shift period is 0.8 ns, or 300 ps, so the
rule with macros allows 3%). The third attempt repaired with 0.4 ns of
setup margin and tighter load and slew margins, and put ten buffers at the
root of the in_clk tree so that its port registers (2.53 ns) line up with
clk's (mean 2.67 ns).

=================  ================  ==============================
Figure             After the tree    Final (routed)
=================  ================  ==============================
Setup, func slow   clk +0.41         clk +0.86, out_clk +0.11
Hold, fast         +0.07             +0.09
Hold buffers       1.14%             1.98% of 942,499 um2
=================  ================  ==============================

Setup and hold TNS were 0 in every mode and corner at the final stage. The
clk tree has 2,861 buffers in 14 levels, leaves of at most eight sinks and a
worst clock-pin slew of 99 ps. The SRAM clock pins hang on the tree 0.45 to
0.55 ns ahead of their registers, except u_ictx0 at 0.20 ns. Global routing
had no overflow against the real tracks, detailed routing left no signal
violation, and antennas were clean after repair.

A sign-off subset on this layout passed placement, antenna, electrical,
slack (78 of 78 items, hold slack 0.091 ns) and clocks (41 of 41). It failed
routing: the 44 port terminals lay on TopMetal2, above the Metal5 limit for
signals. The router's checker also reported 10,766 minimum-cut markers on
Via4, all on VDD and VSS at the Metal5-over-rows via stacks of the new grid.
Not run: DRC, density and LVS decks, grid, IR, power, the final netlist's
equivalence. Activ and GatPoly fill were not made.
