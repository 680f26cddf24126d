009: clean-build sign-off with the closure changes
==================================================

The chip of commit 6863fb5, built from synthesis in a fresh clone with an
empty build folder: the frozen outline, scan_en timed in shift mode, the
0.3 ns clock-path transition limit with the clock tree stage's repeaters and
upsizing, and the new own checks (clock-tree slew, via current, hand-off
read-back). The RTL is unchanged since its freeze at 07801b1, and the
testbench gained the overflow step of test=errors. ``make gds``, then
``make -k signoff SIGNOFF_ARGS=--record``, ``make power-other``,
``make handoff RUN=009`` and ``make check-handoff`` ran in that clone. The
release run (``--release``) followed in the same clone, fast-forwarded to
8d9041b, which changes only runs/signoff.csv (see Release run).

The verdict is SIGNOFF PASS: 28 checks passed, and lock, frozen, rebuilt,
levels, faults and record had nothing to judge (record wrote its figures,
which equal the committed ones). The printed summary is in 009-clean-signoff.txt.

Before this run
---------------

The first layout with the clock-path limit (a clean build of b86c6cf, for
development only) met setup and hold, but five top-level nets of the core
clock stayed over 0.27 ns at the slow corner after routing, up to 0.43 ns.
Each was a sg13g2_buf_16 on 2.4 to 3.8 mm of routed wire, so upsizing could
not help::

    eco: 9 clock nets over 0.270 ns at the slow corner
    eco: 0 clock buffers upsized for a clock-path slew of 0.270 ns in func_slow

Four of the nine were the clock ports' board-side nets, which the count now
skips. The clock tree stage now puts repeaters every millimetre of clock
wire (8 buffers on 7 nets here), and the layout of 870be6a met the limit,
with 0.272 ns at worst. Timing the run 008 layout with scan_en free (the
same constraints, no new repair) had shown what the closure review feared:
the rise of scan_en after capture missed hold by 0.838 ns at the slow corner,
at 130 scan-enable pins, because the clock reaches the flops 2.6 ns after the
pin while scan_en's network is faster. The flow now repairs those paths like
any other, and shift-mode hold is +0.257 ns at the slow corner.

A full sign-off with --record of 214ccc2, whose layout's DEF is byte-identical
to this run's, passed with the same figures and wrote the record that the
release run compares with.

Results
-------

==============================  =========================  ==========================
Check                           Run 008                    Run 009
==============================  =========================  ==========================
slack                           78 of 78, hold +0.088 ns   78 of 78, hold +0.092 ns
                                                           (bank3 A_BIST_WEN, fast)
shift-mode hold, slow corner    scan_en held at 1          +0.257 ns, scan_en timed
electrical, crossings           37 of 37, 17 of 17         37 of 37, 20 of 20
clocks: skew, slew at typical   1.112 ns, 61.5 ps          0.670 ns, 88.7 ps
grid, IR (MBIST load)           1.02% VDD, 1.12% VSS       0.99% VDD, 1.10% VSS
power (MBIST load)              122.8 mW                   121.4 mW (78.1 in SRAMs)
drc                             0 markers, 863 rules,      0 markers, 863 rules,
                                density, extra rules       density, extra rules
lvs, gatesim, equiv, rtl        pass                       pass
bench, coverage, mutants        17, 3, 2 of each           17, 3, 2 of each
goals                           4 of 4                     5 of 5, die 11,910,367 um2
                                                           against at most 11,910,400
timed endpoints                 73,807                     81,409
cell area                       941,634 um2                937,653 um2
hold buffers (check-hold)       2.28%                      1.25%
utilization (check-floorplan)   53.69%                     53.69%
scan chains                     947 and 946, 4 lockup      947 and 946, 2 lockup
                                latches, hop 400 um        latches, hop 363 um
clock-tree slew, slow corner    0.475 ns (fails 0.3)       0.272 ns
via current per cut             not judged                 Via4 0.023 mA of 0.4,
                                                           TopVia2 6.40 mA of 10
==============================  =========================  ==========================

Every own check of ``make -k signoff`` passed on the same layout:
check-feeds (24 feed points), check-floorplan (utilization 53.69%, chains 947
and 946, longest hop 363 um), check-tm2-gds, check-hold (1.25%), the
routed-netlist scan shift (every bit of the eight chains), MBIST (status
0xA000500D, 20,493 cycles, 21,190 from Update-DR to the poll that read done)
and the X check, check-clock-slew and check-via-current. ``make power-other``
measured the decode-with-fetch load at 64.7 mW, with 0.64% on VDD and 0.71%
on VSS. The kit's DRC with the extra rules took 109 minutes of the run.

Clock trees
-----------

Insertion delay is the late arrival of each clock's rising edge at the
register, latch and SRAM clock pins, as check-clock-slew prints it in func
mode (shift mode gives the same for clk, which then also clocks the in_clk
tree). The clk figures include the twelve SRAMs, which the tree clocks up
to 2 ns early on purpose, so their spread is not the registers' skew; the
sign-off's own register skew is 0.670 ns at the slow corner.

==========  =======  ============================  ==================================
Clock       Corner   Insertion, min / mean / max   Spread (pins)
==========  =======  ============================  ==================================
clk         slow     1.082 / 3.040 / 3.329 ns      2.247 ns (7,274 pins, SRAMs in)
clk         fast     0.446 / 1.285 / 1.402 ns      0.956 ns
in_clk      slow     2.576 / 2.646 / 2.673 ns      0.097 ns (334 pins)
in_clk      fast     1.096 / 1.121 / 1.130 ns      0.034 ns
tck         slow     1.620 / 1.757 / 2.102 ns      0.482 ns (54 pins)
tck         fast     0.705 / 0.751 / 0.884 ns      0.179 ns
out_clk     slow     3.978 ns at its pin           no register pins
out_clk     fast     1.626 ns at its pin           no register pins
==========  =======  ============================  ==================================

The worst clock-tree slew is 0.272 ns at the slow corner, 0.215 ns at the
typical and 0.177 ns at the fast, at the input of the buffer that hangs the
ictx0 SRAM's clock on the tree. That net is the one the ECO stage counted over
90% of the limit; its driver is fixed by the clock stage's SRAM timing, so it
was left as it is.

Release run
-----------

The release run read the same layout in the same clone, once it had been
fast-forwarded to 8d9041b, which commits the record of the 214ccc2 run
(the release compares its figures with runs/signoff.csv and may not write
it). ``signoff run signoff/thrush_sdd.toml --release`` ended with SIGNOFF
PASS: 29 checks passed, record among them (24 of 24 figures within 2% of the
record), and lock, frozen, rebuilt, levels and faults had nothing to judge.
At a release of over 10,000 cells the sign-off leaves the kit's extra DRC
rules out; this run's full sign-off ran them. The printed lines are in
009-release.txt.

Not checked or not judged
-------------------------

* The lock check was not applicable in the clone, which has no copy of the
  locked limits beside it. ``signoff lock`` in the project's own checkout
  compares them and passes.
* Mutants 18 and 29 survive (the testbench's notes give the reasons).
* The via check covers VDD and VSS at 25 C (the power corner), against limits
  that the kit rates at 105 C. No hot-corner analysis was run.
* The die has no bond pads (integration notes, Die and pads).
