018: release 2.0 with the mends found at its pins
==================================================

Release 2.0 (run 017) was driven at its pins against the interface documents,
and thirteen faults were found in its RTL, from two hangs to a cut response
with an idle cycle before its trailer (doc/plan.rst, "RTL freeze", lists
them; each commit names the unit test that fails before its mend). The
locked limits also gave the status pins the scan-out window of ``out_data``
in shift mode. This run is the full-layer build of the mended RTL (freeze at
b2b2e75) from a fresh clone beside the locked limits, into an empty build
folder, taken through the four layout faults below, each mended in the flow
and the layout built again from the stage that changed.

Synthesis gives 50,153 cells (area 4,801,128 in synthesis's units) against
release 2.0's 49,018. The mends themselves are small (one register of five
bits in the parser, a few gates elsewhere); most of the difference is how
synthesis restructured the decoder's logic around them.

First build: the output port
----------------------------

The first build (``make gds`` at b2b2e75, 23 minutes) failed the sign-off's
slack check on the output port alone::

    fail output_setup/func/slow_1p08V_125C: -0.13051 ns (at least 0),
        u_core.u_store.u_out_port.out_data[11] to out_data[11]; 7 of 24 endpoints miss

The path carried 3.1 ns of hold cells at the slow corner (three
``dlygate4sd3``, one ``dlygate4sd2`` and eight ``buf_1``), added by the hold
repairs of the routing, finish and last-repair stages, each on the clock
tree as it stood then, while the sign-off read 0.18 to 0.30 ns of hold slack
at the fast corner on the failing ports. The tree was deeper than in run 017
(mean leaf arrival 3.753 ns at the tree stage against 3.344 ns on release
2.0's RTL), which widened the gap between ``out_clk`` and the output
registers at the slow corner.

Mend: ``flow/port_slack.tcl`` now writes each output port's worst path at the
slow and at the fast corner, each with only that corner loaded, as the
sign-off times them, and ``scripts/port_hold_trade.py`` takes the shortest
hold cells off each port that misses setup until it has 0.03 ns in hand, as
long as the fast corner keeps 0.06 ns of hold (in the flow's extraction,
which read these ports 0.02 to 0.06 ns worse than the sign-off at both
corners). A cell that drives a dont_touch pad driver stays. The last repair
(``flow/eco.tcl``) takes the listed cells off before its own repair, so that
its routing and its second round cover the change. A first version ran the
trade as a stage of its own after the last repair; its incremental route
laid 658 nets again and lost 0.52 ns on a blitter path
(``read_bank_3`` to ``scratch_mask``), so it was folded into the last repair.

Second build: 267 open nets
---------------------------

The sign-off's routing check then found 267 signal nets without wires. The
last repair's setup repair, timed in full, ended worse than it began and was
taken back, but the router had already removed the detailed wires of the 267
nets that it had changed, and nothing marked them for the incremental
route. The flow's own checker, which reads only routed shapes, saw nothing.
The last repair now touches every signal net that has pins but no wire
before each incremental route (493 and 271 nets in its two rounds) and fails
if any is left.

Third build: stat_fetch
-----------------------

With every net routed, ``stat_fetch`` missed its output setup by 0.115 ns at
the slow corner: its register sat at the end of a 4.28 ns leaf, and its pad
takes 4.57 ns into 10 pF against a budget of zero at the pin. The clock tree
stage now hangs the four status registers' clock pins on the tree with the
SRAMs, 0.5 ns ahead of the registers' mean (``flow/cts.tcl``). The layout
was built again from the clock tree.

Fourth build and its sign-off
-----------------------------

018-release20-mends.txt has the sign-off's lines, the own checks' verdicts and
the hand-off check.

The fourth build (the layout of commit 85a182c; ``make gds`` from the clock
tree on, 16 minutes) passed slack (78 of 78) and routing (6 of 6) in a
partial sign-off, and ``make -k signoff SIGNOFF_ARGS=--record`` ran on it at
eight cores. The last repair took 7 hold cells off the output port, routed
741 and then 9 nets without wires again, and its power recovery took the
cell area from 1,041,148 to 1,032,107 um2. The sign-off ended with
**SIGNOFF FAIL**::

    FAIL  clocks       38 of 41 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.69775 ns (at most 0.5),
            u_core.stat_fetch$_DFF_PN0_/CLK at 2.953, mean 3.651; 1 of 22 port registers over
    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 7054 s
    SIGNOFF FAIL thrush_sdd (not signed off): 27 passed; failed: mutants, clocks

Every other check passed, DRC with the kit's extra rules and density among
them (no marker; the 919 where a bond pad meets its I/O cell stand inside
black boxes, as before), and goals (5 of 5): lock, design, size, structure, placement, equiv
(6 of 6), bench (17 of 17), grid, antenna, crossings (21 of 21), coverage (61
of 61), parasitics, electrical (37 of 37), routing, slack (78 of 78),
corners, power, constrained, exceptions, sdc, macros, rtl (7 of 7), ir,
gatesim (24 of 24) and lvs (26 of 26).

* clocks: the status registers' tap aims 0.5 ns ahead of the registers' mean,
  and ``stat_fetch``'s routed clock came 0.70 ns ahead, over the sign-off's
  0.5 ns window for registers on port paths. The aim must sit inside that
  window. Not mended in this run.
* mutants: the mends moved the draw. Survivors 5 (a fetch of more than 2,048
  words), 13 (the TAP's new status synchronizer without reset on bit 0), 19,
  24 and 29; 19 and 24 are release 1.3's mutants 18 and 4, proved
  equivalent in ``make formal``, and 29 is equivalent by reasoning
  (tb/README.rst). After this run the streams bench on the chip with its pads
  became an extra bench of the sign-off, with a symbol of 2,064 words, which
  catches a copy of the RTL with mutant 5's change; the TAP bench is one
  too, but the sign-off's mutant 13 passes it (0 in the first capture after
  ``rst_n``, where a copy of the RTL with the same change reads 0x40000000),
  and the cause was not found. With both extra benches the sign-off's bench
  checks of commit db45a91, from a clean clone, pass the mutant check with
  26 of 30 and 19 of 20. At a release the sign-off counts the chip bench
  alone, which catches 25 of 30.

Own checks (``make -k own-checks`` at four cores beside the sign-off): every
own check passed but check-clock-slew. The clock tree's transition reaches
0.460 ns at the input of ``g_w64_clkbuf13757``, and 0.456 and 0.416 ns at two
more SRAM tap buffers, against the plan's 0.3 ns; the register clock pins
stay at 0.225 ns. The SRAM taps shared their tree nets with the status
registers' new taps in this build. Scan shift (eight chains of 1016 and 1015
flops, longest hop 389 um, first flops 0.32 to 2.88 mm from their pads),
MBIST (20,493 cycles; the MBIST load draws 101.27 mW against run 017's
101.19), MBIST with a stuck cell in each SRAM (13 of 13), the
four-state reset check, check-hold (2,904 hold cells, 2.95% of the cell
area), the via current (worst wire 43.3% and worst via 53.8% of the allowed
limit at the 1.32 V corner, 128.07 mW) and every own check's bad copies
gave their expected verdicts.

Power of the fourth build, at the typical corner, from the routed netlist:

===========================  ============  ============  =======
Load                         Run 017       Run 018       Ratio
===========================  ============  ============  =======
Energy load, core energy     72.15 uJ      72.79 uJ      0.479 of run 014
Energy load, clk cycles      299,571       299,734
Decode load (IR), in all     38.29 mW      38.48 mW
IR at the decode load        0.36 / 0.40%  0.34 / 0.38%
IR at the hot corner         0.80 / 0.84%  0.80 / 0.84%
===========================  ============  ============  =======

The energy load's run is 163 cycles longer, since a dictionary is listed
only once its last word is written. The target, at most 0.80 of run 014's
core energy, is met.

Not run
-------

* The hand-off views of this layout were written (``make handoff RUN=018``)
  and ``make check-handoff`` passes on them (LEF, netlist, and the slow,
  typical and fast models). Release 2.0 stays the layout of run 017, since
  this one is not signed off, so neither the views nor this run's
  runs/signoff.csv figures are committed; the record check of a release run
  reads run 017's.
* The release run was not made: the clocks and mutants checks fail, and at
  the release bars the chip bench alone binds the mutant check.
