003: placement with the final scan order, grid and checks
==========================================================

The flow of commit 1c102c0 (RTL with SYM_MAX_WIDTH 384) synthesized, placed
and stitched the chip, and every check of the CI flow passed: the place
stage's own checks (legal placement, macros, supply pins, no unbounded
endpoint), the floorplan and scan check, TM2.bR on the grid, the early
sign-off (lock, sdc, constrained, exceptions), the equivalence of the placed
netlist with the RTL, and the scan, MBIST and reset simulations on the placed
netlist.

Floorplan, from the synthesis of this commit: 3,044,475 um2 of macros,
713,823 um2 of cells and 110,722 um2 more for 7,628 scan flops give an L of
7,164,852 um2 at 54%, so S = 2846.34 um, a notch of 948.78 um and a die of
3451.14 um. Utilization over the L is 53.71% at placement.

Setup at the slow corner in func, ideal clocks, 5% OCV and 0.3 ns
uncertainty, after placement and repair:

==========  ==========  ============================================
Group       WNS (ns)    Worst endpoints
==========  ==========  ============================================
clk         +0.37       u_mq.c_reg[17], u_mq.c_reg[9], u_ctx.m_hit[2]
in_clk      0.00        scan_lockup_0/D (a lockup latch, shift path)
out_clk     -0.31       out_data[14], out_data[13], out_data[0]
==========  ==========  ============================================

TNS is -1.29 ns, all of it on out_data. The output pad into 10 pF takes
about 4.3 ns, and with ideal clocks the forwarded clock's own pad delay is
not yet counted on the other side, so these paths are judged against a
clock edge that will arrive later once the tree is built and propagated.
The figure is within the -0.5 ns allowed at placement; it is to be judged
again after the tree.

Scan: eight chains of 947 and 946 flops, six lockup latches, longest
flop-to-flop hop 456 um. Before this commit the ordering split the flops
into halves by height, and pockets of one half reachable only through the
other (the store channel between the bank rows, the output registers along
the east edge) forced hops of 709 to 1782 um. Ordering all flops as one path
through connected regions and cutting it into eight removed them:

========================  =================  ================
Placement                 Longest hop, old   Longest hop, new
========================  =================  ================
first global placement    1782 um            487 um
final legal placement     1354 um            456 um
========================  =================  ================

Global routing (make groute) of the placement before this one reported
6,348 tracks of overflow, 4,624 of them on Metal2, mostly in the 60 um
gaps between bank3 and bank4 and between scratch and index. It was not run
on this placement. Detailed routing was not run here.

Checks seen to fail
-------------------

Each of the project's own checks was run once on a bad input:

* the floorplan and scan check on a copy of the placed DEF with one
  register moved into the notch: "cells and macros in the notch 1 MISS",
  exit 1; and on the layout of run 002: "longest flop-to-flop hop 1521 um
  MISS"
* the place stage's constraint check on an SDC copy without in_ready's
  output delay: "in_ready is unconstrained, the path from
  u_core.u_in_port.in_ready.../CLK is not bounded", and without out_ready's
  maximum delay, both failing the stage
* the TM2.bR check on a DEF copy with the ring lines 2 um apart:
  "TM2.bR ... 2.00 um apart over 2877.92 um"
* the equivalence check on a netlist copy with the inputs of scan_out_mux_0
  swapped: NOT-EQUIVALENT on stat_busy, exit 1
* the scan, MBIST and reset simulations, as tests/netlist/README.rst lists
