012: spare cells, revision field and strap margin (release 1.2)
================================================================

The chip of commit 1fe04c7, built from synthesis in an empty build folder
beside the locked limits. The core outline, die, macros, pad ring and bond
pads are those of release 1.1. The RTL gained the revision wrapper (IDCODE
0x25DD0001), the placement 79 spare clusters, the grid lost its one-row via
pieces, and the clock tree stage aims the out_clk tap anew. ``make -k signoff
SIGNOFF_ARGS=--record`` built the layout and ran the sign-off and every own
check, and ``make power-other``, ``make handoff RUN=012``, ``make
check-handoff``, ``make pad-docs RUN=012`` and ``make spare-docs RUN=012``
followed in the same checkout.

The verdict is SIGNOFF PASS: 29 checks passed, lock (2 of 2 items) and
goals (5 of 5, the die-area goal among them) included, and frozen, rebuilt,
levels, faults and record had nothing to judge. The record wrote 22 figures
to runs/signoff.csv. Every own check of ``make -k signoff`` passed, the spare
check, the current check at half the rated limit and their failing copies
among them, and so did the hand-off read-back. The sign-off took 99 minutes
(its DRC 5,922 s). The printed lines are in 012-spare-cells.txt and
012-handoff.txt.

What the first layout showed
----------------------------

A first build of the same flow with the spares on the 44 lattice points that
had room (and before the out_clk change) routed and passed the sign-off's
equiv, slack, electrical, clocks, constrained, crossings and structure checks
on a partial run, but the new spare check failed it::

    check_spares: FAIL: spare_x0y0_flop_0: RESET_B from rebuffer1381_11204/L_HI (sg13g2_tiehi), not the clk domain's reset
    check_spares: FAIL: 88 misses

The flow had given the spare flops the most common RESET_B net of the clk
flops, which is the tie-high net of the 6,015 flops without a reset, not the
clk domain's reset (1,225 flops behind the reset synchronizer's bypass mux).
Tied nets are now left out of that choice. The same check printed the worst
register-to-spare distance as 705 to 709 um, since the macros cover 56 of the
100 lattice points and the registers in the channels beside them had no
cluster near. A point that falls on a macro, its halo or the notch now moves
to the nearest free place in its own square, which gives 79 clusters and a
worst distance of 297 to 328 um by cell type.

The out_clk tap of that first build hung on a tree net within 1.5 mm of the
east edge and reached its pad only 0.50 ns ahead of the output registers at
the clock tree stage (run 011: 0.80 ns there, 0.59 ns routed). With any net of
the tree allowed and late nets weighted ten times, a trial on the same
placement hung it on the root net through four repeaters, 0.82 ns ahead. The
stage therefore also delays the output registers' clock behind buffers until
the estimate leads by 1.2 ns, capped at 0.25 ns past the tree's mean arrival.
In run 012's own tree the registers came out late enough that no buffer was
needed::

    cts: 0 buffers ahead of the output registers, out_clk pad input at 1.622 ns, out_data[0] register at 3.094 ns

Results
-------

==============================  ==========================  ==========================
Check                           Run 011 (release 1.1)       Run 012 (release 1.2)
==============================  ==========================  ==========================
synthesized cells (sign-off)    44,765                      44,639 (8 revision ties
                                                            among them)
placed cells                    58,726                      58,996, of them 1,185
                                                            spare cells
cell area                       943,415 um2                 955,378 um2
utilization over the L, final   55.38% (spare check's       55.26% without the spares,
(cells and macros)              definition)                 55.54% with them
utilization at the floorplan    53.69%                      53.70%
scan chains                     947 and 946, 6 lockup       967 and 966, 6 lockup
                                latches, hop 426 um         latches, hop 351 um
setup, every mode, slow         0.000 ns (lockup latch)     0.000 ns (lockup latch)
hold, slow (every mode)         0.283 to 0.313 ns           0.313 ns
hold, fast (every mode)         0.104 ns (u_rst_tck)        0.104 ns (u_rst_tck)
out_data port, slow             setup 0.045, hold 2.322     setup 0.167, hold 2.251
out_data port, fast             setup 3.018, hold 0.130     setup 3.064, hold 0.120
in_data port, slow (setup /     2.864 / 0.875               0.361 / 1.193
hold)
status pins, slow (setup /      0.542 / 2.696               0.781 / 7.198
hold)
IR, MBIST load (VDD, VSS)       0.98%, 1.09%                0.997%, 1.082%
IR, MBIST load at 1.32 V        1.02%, 1.14% (152.1 mW)     1.036%, 1.125% (154.5 mW)
IR, decode load (VDD, VSS)      0.62%, 0.69% (63.6 mW)      0.623%, 0.704% (65.6 mW)
power, MBIST load               120.9 mW                    122.8 mW
worst grid wire at 1.32 V,      Metal1 rail, 30.1% of       Metal1 rail, 25.1% of
x 1.25                          rated                       rated (50.2% of the
                                                            allowed half)
worst via array                 TopVia2, 5-cut sliver at    TopVia1 5-cut array of a
                                the west VDD landing,       Metal5 strap, 30.2% of
                                90.0% of rated (a bound)    rated (60.3% of allowed);
                                                            TopVia2 worst 23.0%
arrays judged by a bound        1                           0
clock-tree slew, slow corner    0.265 ns                    0.267 ns
hold buffers (check-hold)       1.93%                       1.47%
drc                             0 markers, 863 rules; 919   0 markers, 863 rules; 919
                                Pad.fR markers noted        Pad.fR markers noted
lvs                             pass                        pass
mutants (all, control)          27 of 30, 19 of 20          27 of 30, 19 of 20
==============================  ==========================  ==========================

The via check's worst wire stayed a Metal1 rail (its figure moved with the
placement), and the worst via is now an array with its own current. The 55
cuts of the west VDD landing form one array; the 5-cut sliver is gone
(``power: VDD strap via piece of 5 x 1 cuts ... left out`` in the floorplan
log). Taking the sliver out left IR within 0.02 points of run 011 on both
rails and loads, which also moved with the spares and the new placement.

The output port's setup slack at the slow corner rose from 0.045 to
0.167 ns, and its hold slack at the fast corner fell from 0.130 to
0.120 ns. At the clock tree stage out_clk now reaches its pad 1.47 ns ahead
of the output registers' clock (1.622 against 3.094 ns, estimated), against
0.80 ns in run 011. The input port's worst setup slack at the slow corner fell
from 2.864 to 0.361 ns: it is the scan-in path from ``in_data[6]`` to the
first flop of chain 6 (``u_bank4.expect_qq``), which the chain order put
3,354 um from its pad (the floorplan check's longest hop from a scan-in pad),
against 2,547 um in the first build.

Spares and chains
-----------------

The spare check on the final DEF::

    check_spares: 79 clusters planned, 79 found, 79 complete; 1185 spare cells (1185 FIXED)
    check_spares: clk domain reset u_core.u_rst_clk.u_bypass/X (sg13g2_mux2_2), on 1225 of the 7242 functional scan flops clocked from clk (6015 with RESET_B tied)
    check_spares: spare flops on the clk tree: 158 (12 levels 4, 13 levels 27, 14 levels 48, 15 levels 60, 16 levels 15, 17 levels 4)
    check_spares: sg13g2_nand2_1: 158 spares, farthest register 328.0 um from one (u_core.u_store.u_blitter.bits\[59\]$_DFFE_PP_)
    check_spares: utilization over the L (7201468 um2, cells and macros, spacers left out): 55.26% without the spares (3979785 um2), 55.54% with them (3999853 um2)
    check_spares: version set by the metal 2, package REVISION 2

The farthest register from a spare of each type lies 297.5 um (BUF_8) to
328.0 um (NAND2) away. The 158 spare flops add 20 flops to each chain on
average. The scan shift of the routed netlist shifted every bit through all
eight chains (967 and 966 cycles), and MBIST from the TAP read the new IDCODE
and passed in 20,493 cycles. The sign-off's equiv check compared with scan_en = 0 and proved all 25
outputs, 3,424 macro inputs and the 7,628 registers of the synthesized
netlist equal; the 158 spare flops, which the synthesized netlist does not
have, are no compare points of it, and with scan off nothing reads them. Its
rtl check left 20 of 26,333 compare points (the fetch unit's beat counter) to
20,000 random cycles, as it did in run 011.

Release run
-----------

A fresh clone of commit 4aa4e77, which adds run 012's record and
runs/signoff.csv to the layout's commit, was built with ``make gds`` into an
empty build folder beside the locked limits (about 7 minutes at six threads);
its final DEF is byte-identical to run 012's (SHA-256 e16e285c...). ``signoff
run signoff/thrush_sdd.toml --release -j 8`` there ended with SIGNOFF PASS at
the release bars: 30 checks passed, lock (2 of 2) and record (24 of 24
figures within the record's bounds) among them, in 35 minutes. As at every
release of over 10,000 cells, the sign-off left the kit's extra DRC rules
out; run 012's full sign-off ran them with no marker. The lines are in
012-release.txt.

CI was rehearsed from clean clones beside the locked limits with an empty
HOME at 1fe04c7 and at 4bffed3: both printed "ci: 7 passed, 0 failed".

Not run or not judged
---------------------

The spare check measures distances in straight Manhattan lines, not along routed wire.
Whether a real metal-only change closes timing on a spare cell was not tried;
the plan names that as the next step. The current check's derating rests on
an activation energy and a current exponent that the kit does not give (plan,
Current density). Nothing else was skipped.
