020: release 2.0 with the MBIST request cleared by rst_n
========================================================

Release 2.0's RTL (freeze b2b2e75, run 019's layout) started no MBIST run
at a write of 1 to MBIST_CTRL after an rst_n that had cut a run. The TAP
cleared its request only through its own reset and at the synchronized done,
so the request outlasted the rst_n, no done followed, and the clk side's edge
detector, which came out of reset as if the request were high, saw no rise
at the next write of 1. The same detector lost a write of 1 whose Update-DR
edge fell in the first clk cycle after rst_n's reset ended. The mend (commit
54ea100, the freeze): the clk domain's reset (``status_clear_n``, which
already cleared the TAP's status copies) clears the request too, and the
request synchronizer and the last-seen flop reset to 0, so every write of 1
after the reset ends is a rise.

The TAP bench (tests/unit/front/tb_tap_mbist.sv) now cuts a run with rst_n
100 to 15,000 clk cycles after its Update-DR, three times, and writes 1 with
nothing between, and gives the loading tck edge of a write of 1 at 1 to 13 ns
after rst_n's reset ends. On the RTL before the mend it fails 22 checks (no
run follows any cut run, and the writes at 1 to 9 ns start none); with the
request cleared but the detector still reset to 1 it fails the five writes at
1 to 9 ns, which ``tests/unit/front/run.sh detector-high`` checks in
``make unit-benches``. The mended RTL passes.

The locked chip bench gained two checks (commit 0549f12): test=reset_core
reads MBIST_STATUS in the first Capture-DR after rst_n with tck stopped
through it, and test=generic goes on after an rst_n to the new case
``large_fetch`` (one generic symbol of SYM_MAX_WIDTH by 344 rows, 2,064 store
words, 8,258 beats, from ``model/gen_cases.py``). All twelve runs pass on the
mended RTL with release 2.0's figures: row overhead 3 cycles, fetch latency
7, no gap, MBIST 20,493 cycles.

The layout
----------

Two fresh clones of commit 2f7356b beside the locked limits, each into an
empty build folder, ran ``make gds`` side by side in 20 minutes each (six
threads each) and gave the same final DEF (SHA-256
e2c4649303e22a0ab8721a066a7d5b5d6254acb0c96edf4f498d823fbb091e2c) and GDS
(daca195892a8c941b77c623f5414ea4f49d266a18e868dacc41a616162723e8f).
Synthesis gives 50,230 cells. The last repair took 6 hold cells off the
output port's paths; the flow's own count is 2,386 hold cells, 2.54% of the
cell area. The clock tree stage's estimates put the SRAM taps -0.17 to 0.63
ns ahead of the registers' mean of 3.527 ns (aim 0.5 ns), and the status
registers -0.084 to -0.007 ns ahead (aim 0.15 ns). Each scan chain starts at
its flop nearest its scan-in pad; the first flops lie 0.24 to 2.93 mm from
their pads (chain 5 the farthest), longest hop 411 um.
``signoff run --only slack,routing,clocks`` on the layout passed all three
(78, 6 and 41 items).

The first full sign-off (``make -k signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` at 47b95c3, which changes no layout input) failed its crossings
check, 19 of 21::

    fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_core.u_rst_clk.held (clk) to u_core.u_tap.mbist_request (tck)

The mend's new reset of the request from the clk domain is a crossing the
configuration did not list. It is listed now beside the status copies,
which take the same reset (commit 1afd57e), with its reason: at the release
the request and its input are 0, but for a write of 1 whose Update-DR edge
falls at that very tck edge, which is then taken or lost whole, since the
request feeds only the clk side's two-flop synchronizer and the TAP's own
capture two tck cycles later. ``signoff run --only crossings`` then passed
(21 of 21), the first sign-off was stopped, and the full sign-off ran again
from the start on the same layout, at 1afd57e.

The sign-off
------------

020-release20-mbist-request.txt has the sign-off's lines and the own
checks' verdicts. ``make -k signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
at 1afd57e ended with **SIGNOFF PASS**, 29 checks, after 2 hours: DRC with
the kit's extra rules and density (0 markers; the 919 where a bond pad meets
its I/O cell stand inside black boxes, as before) in 6,495 s, LVS (26 of 26),
equiv (6 of 6), gatesim (24 of 24), coverage (61 of 61; 96.5% of lines and
91.9% of branches), crossings (21 of 21), rtl (7 of 7), slack (78 of 78),
clocks (41 of 41) and goals (5 of 5) among them. The mutant check passed
2 of 2: the chip bench alone catches 28 of 30 (93.3%) and 19 of 20. Mutant 5
is caught by test=generic (the chip stays in its fetch after 64 of 8,258
beats of ``large_fetch`` until the watchdog) and mutant 13 by
test=reset_core (done 0, running 1 in the first Capture-DR after rst_n);
the sign-off's proof found mutant 24 equivalent; 19 and 29 survive (and 108
in the control draw), as in run 019. The CI dry run of 47b95c3 drew the same
mutants and caught 27 of 30: its proof gave up on 24. The record wrote 22
figures to runs/signoff.csv.

===============================  ==============  ==============
Figure (sign-off)                Run 019         Run 020
===============================  ==============  ==============
Setup, worst clk path            0.00 (latch)    0.00 (latch)
Output port setup, slow          +0.068          +0.064
Hold, worst (fast, out_valid)    +0.026          +0.059
Recovery, slow                   4.06            3.21
Port skew of clk, slow           0.338           0.413
Clock slew, slow (own check)     0.289           0.237
clk skew, slow (own check)       1.850           1.396
Hold cells (check-hold)          3.35%           2.54%
Cell area, um2                   1,037,732       1,023,786
Wire length, um                  5,008,700       4,686,800
MBIST load, typical              101.28 mW       101.50 mW
IR at the MBIST load, VDD/VSS    0.76/0.80%      0.79/0.81%
Mutants, chip bench alone        25/30, 19/20    28/30, 19/20
===============================  ==============  ==============

Run 019's mutant line counts the chip bench alone, as a release does; its
full sign-off, with the extra benches, caught 27 of 30. The port skew of clk
is ``stat_error``'s clock, 0.413 ns ahead of the port registers' mean
(window 0.5 ns), where the clock tree stage's estimate put the status
registers at the mean: the routed extraction reads that tap net 0.4 ns
earlier than the stage's estimate, as in run 018.


Power and IR
------------

Typical corner, from the routed netlist (``make power-energy power-other
SIGNOFF_CORES=3`` beside the sign-off, and ``make power-breakdown``):

===========================  ============  ============  =======
Load                         Run 019       Run 020       Ratio
===========================  ============  ============  =======
Energy load, core energy     72.89 uJ      73.29 uJ      0.482 of run 014
Energy load, core power      24.32 mW      24.45 mW
Energy load, clk cycles      299,734       299,734
Decode load (IR), in all     38.51 mW      38.64 mW
IR at the decode load        0.34 / 0.38%  0.34 / 0.39%
MBIST load, in all           101.28 mW     101.50 mW
===========================  ============  ============  =======

The energy load's registers and clock tree draw 11.17 mW (run 019: 10.86),
0.31 mW more in the clock tree, and its logic 1.85 mW (2.03). The target, at
most 0.80 of run 014's core energy, stays met, and the MBIST load stays
below release 1.3's 122.84 mW.


Own checks
----------

``make -k signoff`` runs the own checks after the sign-off, and it exited 0:
every own check passed. Clock slew 0.237 ns at worst at the slow corner (a
tap buffer's input on ``stat_busy``'s tap net; clock gates 0.226 ns, register
clock pins 0.212 ns), against the plan's 0.3 ns; clk skew 1.396 ns. Scan
shift through eight chains of 1016 and 1015 flops, MBIST (20,493 cycles,
21,190 from Update-DR to the poll that read done), MBIST with a stuck cell in
each SRAM (13 of 13, each in its own fail bit), the four-state reset check,
check-hold (2,386 hold cells, 2.54% of the cell area, limit 8%), the via
current (worst wire a Metal1 rail at 40.2% and worst via a TopVia1 array at
53.4% of the allowed limit, at the 1.32 V corner with the MBIST load at
128.3 mW, IR 0.82/0.85% there), the spare check (every register within
319.8 um of a spare of each type), the floorplan check (54.67% over the L)
and the clock-gating checks (7,425 of 8,183 routed registers behind a gate),
and every own check's bad copies gave their expected verdicts.

The hand-off views (``make handoff RUN=020``) and ``make check-handoff``
pass: LEF, netlist, and the slow, typical and fast models
(020-handoff.txt). Through the slow model the output port reads 0.19 to
0.29 ns worse than flat timing (run 019: 0.16 to 0.19 ns), so the slow model
shows -0.187 ns of setup slack at ``out_data[10]`` where flat timing shows
+0.095 ns; at the fast corner it reads 0.09 to 0.13 ns worse, -0.029 ns of
hold at ``out_valid`` against +0.059 ns. Every other port group lies within
0.055 ns, none better. The manifest was written again once the checkout
stood at 93d4a96, so that it names a clean tree; the views are those of
1afd57e, with the same layout. The pad and spare tables, the bonding
diagram and the layout picture are of this layout.


The release run
---------------

A fresh clone made at 2f7356b, built with ``make gds`` into an empty folder
beside run 020's (the same DEF and GDS), then taken to 93d4a96, the commit
that records this run's sign-off figures and changes no layout input, and
``signoff run signoff/thrush_sdd.toml --release -j 8`` (020-release.txt):
**SIGNOFF PASS**, 30 checks, in 63 minutes, record 24 of 24 and the mutant
check among them::

    PASS  mutants      2 of 2 items passed, 2887 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS thrush_sdd: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the chip bench alone catches 27 of 30 (90%, bar 85%):
survivors 19, 24 and 29, whose proofs the sign-off did not finish within its
limit, as in the CI dry run; the control draw 19 of 20. The kit's extra DRC
rules are left out at a release of over 10,000 cells; they ran in the full
sign-off above with no marker. Release 2.0 is signed off in full and at the
release bars.
