019: the mended RTL signed off
==============================

Run 018 laid out the mended RTL and its clean-build sign-off failed on the
clocks check (``stat_fetch``'s clock 0.70 ns ahead of the port registers'
mean, window 0.5 ns) and on mutants (25 of 30), and the own clock-slew check
read 0.460 ns at three SRAM tap buffers' inputs against the plan's 0.3 ns.
This run mends the clock tree stage and the TAP bench and lays the chip out
again, from a fresh clone (commit deb33e3) beside the locked limits, into an
empty build folder. The RTL, constraints and placement are run 018's; the
placed DEF came out byte-identical to run 018's.

The clock taps
--------------

Both clock faults had one cause. The clock tree stage hangs the twelve SRAMs'
clock pins, and since run 018 the four status registers', on a buffer each
(a tap), driven from the tree net whose arrival best meets the aim. In run
018 six of those taps (five SRAMs' and ``stat_fetch``'s) took
one net, driven by a ``buf_16`` and carrying 3.46 mm of wire: 0.460 ns of
transition at the taps' inputs, and a tap net that the routed extraction
read 0.56 ns earlier than the stage's estimate (``stat_fetch``'s clock at
3.516 ns estimated, 2.953 ns in the sign-off).

Mends in ``flow/cts.tcl`` (commit deb33e3):

* A tree net takes at most two taps.
* The status registers aim 0.15 ns ahead of the registers' mean, no longer
  with the SRAMs 0.5 ns ahead: they are registers on port paths, which the
  sign-off holds within 0.5 ns of those registers' mean. 0.15 ns ahead still
  spares them the deepest leaves (4.28 ns in run 018's third build, where
  ``stat_fetch`` missed its output setup).

With two taps a net at most, several SRAM taps took nets further from their
aim: the stage's estimates put ``bank4`` 1.20 ns and ``index`` 0.95 ns ahead
of the registers, ``rctx0`` 0.23 ns behind them, and the status registers
0.19 ns behind to 0.16 ns ahead. Timing met at every stage, and the routed
layout keeps every SRAM path within its slack (below).

``make gds`` took 28 minutes. ``signoff run --only slack,routing,clocks``
on it passed all three checks (78, 6 and 41 items), with the port registers
of clk at most 0.338 ns from their mean (``out_data[6]``), and the full
sign-off followed.

A second clone of the same commit, built into its own empty folder, gave the
same final DEF (SHA-256 27e73da2...) and GDS (c850d082...).

The TAP bench and mutant 13
---------------------------

The sign-off's mutant 13 (the TAP's status synchronizer of state bit 0
without reset on its second stage) passed the TAP bench in run 018, while a
copy of the RTL whose synchronizers hold their second stage through the
reset failed it. The two faults differ at a tck edge that falls while
``rst_n`` is low: the mutant's second stage loads the first stage's reset
value there, and the copy's holds its old value. Every trial of the bench
had a tck edge between the fall of ``rst_n`` and the capture edge: inside
the pulse in the three timed trials, after it in the trial with tck stopped
in Select-DR. The bench now also holds ``rst_n`` while the TAP waits in
Capture-DR with tck stopped, so that the capture edge is the first tck edge
after the fall of ``rst_n`` (commit f8a4b6d). The bench built from the
sign-off's mutated netlist of the CI dry run of commit db45a91 passes with no
mutant and fails with mutant 13 (0x40000000 captured, the running state). In
this run's sign-off the mutant check catches 27 of 30, survivors 19, 24 and
29.

The sign-off
------------

019-release20-clock-taps.txt has the sign-off's lines and the own checks'
verdicts. ``make -k signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ended
with **SIGNOFF PASS**, 29 checks, DRC with the kit's extra rules and density
(0 markers; the 919 where a bond pad meets its I/O cell stand inside black
boxes, as before) after 7,402 s, LVS (26 of 26), equiv (6 of 6), gatesim
(24 of 24), coverage (61 of 61), crossings (21 of 21), rtl (7 of 7), slack
(78 of 78), clocks (41 of 41) and goals (5 of 5) among them. The record
wrote 22 figures to runs/signoff.csv.

===============================  ==============  ==============
Figure (sign-off)                Run 018         Run 019
===============================  ==============  ==============
Setup, worst clk path            0.00 (latch)    0.00 (latch)
Output port setup, slow          +0.068          +0.068
Hold, worst (fast, out_valid)    +0.011          +0.026
Port skew of clk, slow           0.698 (fail)    0.338
Clock slew, slow (own check)     0.460 (fail)    0.289
clk skew, slow (own check)       1.489           1.850
Hold cells (check-hold)          2.95%           3.35%
Cell area, um2                   1,032,107       1,037,732
MBIST load, typical              101.27 mW       101.28 mW
IR at the MBIST load, VDD/VSS    0.76/0.80%      0.76/0.80%
Mutants, all / control           25/30, 19/20    27/30, 19/20
===============================  ==============  ==============

The clock tree's skew grew with the taps that now lead by up to 1.2 ns; the
register clock pins stay at 0.220 ns of transition and the worst pin of the
tree is a clock gate's at 0.289 ns.

Power and IR, typical corner, from the routed netlist:

===========================  ============  ============  =======
Load                         Run 018       Run 019       Ratio
===========================  ============  ============  =======
Energy load, core energy     72.79 uJ      72.89 uJ      0.479 of run 014
Energy load, clk cycles      299,734       299,734
Decode load (IR), in all     38.48 mW      38.51 mW
IR at the decode load        0.34 / 0.38%  0.34 / 0.38%
IR at the hot corner         0.80 / 0.84%  0.80 / 0.84%
===========================  ============  ============  =======

The target, at most 0.80 of run 014's core energy, stays met.

Own checks
----------

``make -k signoff`` runs the own checks after the sign-off, and it exited 0:
every own check passed. Clock slew 0.289 ns at worst at the slow corner (a
clock gate's clock pin; the tree's buffers 0.287 ns, register clock pins
0.220 ns), against the plan's 0.3 ns. Scan shift through eight chains of 1016
and 1015 flops (first flops 0.32 to 2.88 mm from their pads, as in run 018,
whose placement this is), MBIST (20,493 cycles), MBIST with a stuck cell in
each SRAM (13 of 13, each in its own fail bit), the four-state reset check,
check-hold (3,165 hold cells, 3.35% of the cell area, limit 8%), the via
current (worst wire a Metal1 rail at 51.6% and worst via a TopVia1 array at
53.9% of the allowed limit, at the 1.32 V corner with the MBIST load at
128.1 mW), the spare check (every register within 326.5 um of a spare of
each type) and the clock-gating checks, and every own check's bad copies
gave their expected verdicts.

The hand-off views (``make handoff RUN=019``) and ``make check-handoff``
pass: LEF, netlist, and the slow, typical and fast models
(019-handoff.txt). Through the slow model the output port reads 0.16 to
0.19 ns worse than flat timing (run 017: 0.13 to 0.25 ns), and at the fast
corner 0.07 to 0.09 ns worse, so the fast model shows -0.046 ns of hold at
``out_valid`` where flat timing shows +0.026 ns; every other port group lies
within 0.065 ns, none better. The pad and spare tables, the bonding diagram
and the layout picture are of this layout.

The release run
---------------

A fresh clone of fa777a9, the commit that records this run's sign-off
figures, built with ``make gds`` into an empty folder (the same DEF and GDS
as above), then ``signoff run signoff/thrush_sdd.toml --release -j 8``
(019-release.txt): **SIGNOFF FAIL** on the mutant check alone, 29 checks
passing, record 24 of 24 among them::

    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
            equivalent, 1 set aside)

At a release the sign-off counts the chip bench alone, and it catches 25 of
30: survivors 5 and 13, which only the extra benches reach (no case of the
locked chip bench fetches more than 2,048 words or captures the MBIST status
in the first tck edge after ``rst_n``), and 19, 24 and 29, which are
equivalent but which the sign-off's proof does not decide within its limit of
20 s of CPU time (the setting patience does not lengthen it: a trial with
patience 5 gave the same survivors). The control draw passes, 19 of 20.
Release 2.0 is therefore signed off in full but not at the release bars.
