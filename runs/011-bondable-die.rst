011: the bondable die of release 1.1
====================================

The chip of commit 90165ad, built from synthesis in an empty build folder
beside the locked limits: the same RTL (frozen at 07801b1), core, macros and
grid as release 1.0, in a die of 3572.10 um whose band round the core now
holds the kit's 70 um bond pad on every pad cell (doc/plan.rst, "Die and pad
ring"). ``make gds``, then ``make -k signoff SIGNOFF_ARGS=--record``,
``make power-other``, ``make handoff RUN=011`` and ``make check-handoff``
ran in /work's main checkout. A fresh clone of the same commit, built with
an empty build folder, gave a byte-identical final DEF (SHA-256 f6d81a39...).

The verdict is SIGNOFF PASS: 29 checks passed, lock (2 of 2 items) and
goals (5 of 5, the die-area goal among them) included, and frozen, rebuilt,
levels, faults and record had nothing to judge. The record wrote 22 figures
to runs/signoff.csv, seven of them changed (die and cell area, hold slack,
power, wire length and the two endpoint counts). Every own check of ``make
-k signoff`` passed, the new bond pad check and its failing copies among
them, and so did ``make power-other``, ``make handoff RUN=011`` and ``make
check-handoff``. The printed lines are in 011-bondable-die.txt.

Results
-------

==============================  ==========================  ==========================
Check                           Run 010 (release 1.0)       Run 011 (release 1.1)
==============================  ==========================  ==========================
die                             3451.14 um, 11,910,367 um2  3572.10 um, 12,759,898 um2
                                                            (limit 12,760,000)
core origin, side               302.40 um, 2846.34 um       362.88 um, 2846.34 um
bond pads                       none                        68, opening 25.735 um from
                                                            the seal ring
utilization (check-floorplan)   53.69%                      53.69%
setup, every mode, slow         0.000 ns (lockup latch);    0.000 ns (lockup latch);
                                output port 0.057 ns        output port 0.045 ns
setup, every mode, fast         0.000 ns (lockup latch);    0.000 ns (lockup latch);
                                output port 3.025 ns        output port 3.018 ns
hold, slow (func, shift,        0.257, 0.257, 0.257,        0.283, 0.283, 0.283,
capture, mbist)                 0.303 ns                    0.313 ns
hold, fast, every mode          0.092 ns                    0.104 ns (u_rst_tck)
port budgets at the pads        in_data 2.512 / 1.119,      in_data 2.864 / 0.875,
(setup / hold, ns)              out_data 0.057 / 0.126,     out_data 0.045 / 0.130,
                                stat_* 0.804 / 2.838        stat_* 0.542 / 2.696
IR, MBIST load (VDD, VSS)       0.99%, 1.10%                0.98%, 1.09%
IR, decode load (VDD, VSS)      0.64%, 0.71%                0.62%, 0.69%
IR, MBIST load at 1.32 V        not analysed                1.02%, 1.14% (152.1 mW)
grid current                    vias at 25 C: TopVia2       wires and vias at 1.32 V,
                                6.40 mA of 10               x 1.25: Metal1 30.1%,
                                                            TopVia2 90.0% (a bound)
drc                             0 markers, 863 rules,       0 markers, 863 rules,
                                density, extra rules        density, extra rules; 919
                                                            Pad.fR markers noted, not
                                                            counted
lvs                             pass                        pass, bond pads as the
                                                            kit's black boxes
clock-tree slew, slow corner    0.272 ns                    0.265 ns
hold buffers (check-hold)       1.25%                       1.93%
cell area                       937,653 um2                 943,415 um2
scan chains                     947 and 946, 2 lockup       947 and 946, 6 lockup
                                latches, hop 363 um         latches, hop 426 um
==============================  ==========================  ==========================

The lines that changed from release 1.0 are the outline and the bond pads
(flow/config.tcl, flow/pads.tcl, flow/procs.tcl), the clock tree stage's taps
(flow/cts.tcl), the scan stitcher's rule for synchronizers
(flow/scan_stitch.tcl), the extraction without the bond pads
(flow/scenes.tcl), the netlists without them, the GDS merge and fill
(scripts/merge_gds.py, scripts/fill.py), the feed points and the bond pad's
LEF in the sign-off configuration, and the locked die-area limit.

Before this run
---------------

Moving the pads out by 60 um and the core by 60.48 um changed the placement
enough that the clock tree came out differently, and four layouts were built
before this one. Each was judged at the clock tree stage or by the sign-off's
slack, routing, electrical and clocks checks (``--only``), not in full.

1. The forwarded clock's tap took the root net of the core clock, 2.8 mm
   away, because it matched the aim best. The root's buf_16 then drove
   3.8 mm of wire and showed 0.59 ns of slew at the slow corner, and the
   routed layout missed setup by 2.24 ns::

       cts: clock net clknet_0__00747_ at 0.593 ns, driver sg13g2_buf_16 not resized
       final: func_slow setup asynchronous 4.56 clk -2.24 in_clk 0.00 out_clk -0.08 tck 27.53

   The SRAM and out_clk taps now take the tree net nearest in arrival within
   1.5 mm of wire, long taps get repeaters as the tree's own long wires do,
   and the taps are aimed again with the repeaters in (commit ad3b5f0).
   Of the steps between, a reach of 500 um left no early net near the east
   edge, so out_clk led its registers by only 0.15 ns, and a reach of 1.5 mm
   without the repeaters left one tree net at 0.67 ns.

2. The clock tree was then sound, but the router's extraction counted each
   bond pad's six layers of pin metal as wire on its port, 1.64 pF on
   in_data[3] against 0.02 pF in run 010::

       *D_NET *35292 1.63857
       3 *94888:pad 0.625451
       4 *94500:pad 0.605262

   The flow repaired against that load. It strung 3.8 ns of hold buffers in
   front of out_data[3], and the sign-off, whose extraction does not count the
   pin metal, read the output port 0.35 ns short::

       fail output_setup/func/slow_1p08V_125C: -0.35009 ns (at least 0),
       u_core.u_store.u_out_port.out_data[3]$_DFFE_PN0P_/Q to out_data[3]

3. With the bond pads off their nets until the final views, the sign-off's
   slack, routing, electrical and clocks checks passed, but the router's
   checker in the flow counted each bond pad as a short against its pad's
   bond pin (408 markers, 68 pads on six layers). The bond pads now stay on
   their nets and leave them only while the router's extraction runs
   (commit 90165ad): the checker is clean, and the same four checks pass.

A clean build also stopped once in scan stitching, at a synchronizer's first
stage that ended a stretch of its clock tree behind two other first stages.
The stitcher now moves the nearest flop of the same tree that is no first
stage behind all of them (commit 84a7d57). That build then moved
``u_in_port.g_write_sync[3].u_sync.q`` behind two stages, and run 011 moved
``u_in_port.in_ready`` behind one, as the old rule would have.

Release run
-----------

A fresh clone of commit bc5a629, which adds run 011's record and
runs/signoff.csv to the layout's commit, was built with ``make gds`` into an
empty build folder beside the locked limits (12 minutes at six threads); its
final DEF is byte-identical to run 011's. ``signoff run
signoff/thrush_sdd.toml --release -j 8`` there ended with SIGNOFF PASS at the
release bars: 30 checks passed, lock (2 of 2) and record (24 of 24 figures
within the record's bounds) among them, in 50 minutes. As at every release
of over 10,000 cells, the sign-off left the kit's extra DRC rules out; run
011's full sign-off ran them with no marker. The lines are in
011-release.txt.

CI was rehearsed from clean clones beside the locked limits with an empty
HOME at 90165ad and at be67020: both printed "ci: 7 passed, 0 failed".

