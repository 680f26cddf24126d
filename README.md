# Thrush-SDD

Thrush-SDD is a JBIG2 symbol-dictionary decoder for printer raster
controllers, in IHP SG13G2 at a 100 MHz core clock. The host streams
dictionary segments, configuration packets and fetch requests into an 8-bit
DDR input port; the chip decodes each dictionary with its MQ arithmetic
decoder (generic templates 1 to 3, refinement templates 0 and 1, aggregates),
keeps the symbols in six SRAM banks, and streams any exported symbol to the
compositor on a 16-bit output port. It has 12 SRAMs, 68 pads, an L-shaped
core, full scan in eight chains and MBIST through a JTAG TAP.

![Routed layout](doc/layout_routed.png)

The picture (scripts/picture.tcl on the final DEF) is the routed chip of run
020 (release 2.0): the SRAMs along the store and decode channels, the empty
notch at the southeast corner, the pad ring with a strap from each core
supply pad to the power ring, and a 70 um bond pad outside every pad cell.
The 79 spare clusters are too small to see at this scale;
doc/spare_table.rst lists where they are. doc/eco_change.png shows release
1.3's metal-only change on release 1.2 (run 013).

## Status

Release 2.0 is a full-layer build of the same chip that draws less power.
The pins, the modes, the clocks, the port budgets and the die are release
1.3's, with its pad ring, bond pads, core outline and notch, macro places,
power grid, spare clusters and revision field, and every target of the
specification; the interface's behaviour differs from release 1.3's where
the integration notes list it (doc/integration.rst, "Release 2.0"). It reads
version 4 (IDCODE 0x45DD0001), since every mask is new. The RTL carries the
mends that the plan lists under "RTL freeze" (freeze at 54ea100), and what
the chip does now stands in the interface (doc/interface.rst). Its layout is
run 020's. The locked testbench gives row overhead 3 cycles, fetch latency
7, no gap in a fetch stream and MBIST 20,493 cycles.

The clean-build sign-off run 020 (a fresh clone beside the locked limits,
`make gds` and `make -k signoff SIGNOFF_ARGS=--record` into an empty build
folder) ends with **SIGNOFF PASS**: 29 checks pass, timing in every mode and
corner (78 of 78), the clocks check (41 of 41), DRC with the kit's extra
rules, LVS, equivalence, the RTL check, crossings (21 of 21), gate-level
simulation (24 of 24), coverage and mutants (28 of 30 and 19 of 20, by the
chip bench alone) among them, and every own check passes
(runs/020-release20-mbist-request.rst). A second clone built into its own
empty folder gave the same final DEF and GDS, and the release run of
commit 93d4a96 from that clone ends with **SIGNOFF PASS** at the release
bars: 30 checks, the record 24 of 24 and the mutants 27 of 30 by the locked
chip bench among them (runs/020-release.txt).

Core energy over the whole decode workload run, from the release of rst_n to
the end of the run, is 73.29 uJ against release 1.3's 152.07 uJ (run 014),
**0.482** of it against the target of at most 0.80, at an average core
power of 24.45 mW over 299,734 clk cycles. The MBIST load draws 101.50 mW
against release 1.3's 122.84 mW. runs/016-power-recovery.rst has the
figures of the power recovery by unit and kind.

| Power at the typical corner | Release 1.3 | Release 2.0 (run 020) |
|---|---|---|
| Core energy, whole workload run | 152.07 uJ (run 014) | 73.29 uJ (0.482) |
| Average core power, same window | 50.76 mW | 24.45 mW |
| clk cycles in the window | 299,571 | 299,734 |
| Decode load for IR, in all | 65.61 mW | 38.64 mW |
| MBIST load, in all | 122.84 mW | 101.50 mW |
| Registers' internal power and clock tree, energy load | 37.75 mW | 11.17 mW |
| SRAM macros, energy load | 10.69 mW | 10.66 mW |

What 2.0 changes from 1.3 (doc/plan.rst, "Row buffers" and "Clock gates";
doc/design_review.rst, P1 to P8):

* The row buffers store each line in place, write one bit per pixel and read
  one column ahead into a short window of taps, and their clock gates open
  only for the group being written. A unit bench runs them beside release
  1.3's row buffer on random stimulus and compares every tap.
* Register groups of eight or more bits with one load enable sit behind
  clock gates (the wrapper `sdd_clock_gate`, forced open by scan_en), and
  the decoder and the blitter stop their clocks while idle. The output port,
  every synchronizer, the MBIST sequencer, every SRAM wrapper and every
  macro clock stay on the free-running clock; `make check-clock-gating`
  checks that on the synthesized and routed netlists. The SRAM wrappers'
  read data registers load only after an access.
* The layout: every scan chain starts at its flop nearest its scan-in pad,
  clock gates sit beside their registers, the tree's leaf buffers are sized
  to their loads, and the last repair downsizes where the routed slack
  allows (flow/).
* Verification: the gated units' wake-up benches, the decoder bench beside
  an open-gate copy and with scan_en raised at random, the SRAM wrappers'
  bench, MBIST with a stuck cell in each SRAM on the RTL and the routed
  netlist, the clock-gating structure check, and the abort bench, which
  aborts whole dictionaries in every cycle with the kit's gate model and
  fails on a decoder whose idle gate drops its read terms.

Open with the mended RTL (runs/020-release20-mbist-request.rst):

* Mutants 19 and 29 survive the chip bench, and 24 survives it too where the
  sign-off's proof gives up on it within its time limit (the CI dry run of
  47b95c3; run 020's sign-off found it equivalent). 19 and 24 are proved
  equivalent in `make formal`, 29 only by reasoning (tb/README.rst).
* The clock tree's SRAM taps lead the registers by -0.17 to 0.63 ns in the
  clock tree stage's estimate, against an aim of 0.5 ns, since a tree net
  takes two taps at most; the clk tree's skew at the slow corner is
  1.396 ns. Every path meets its timing.
* The status registers' taps aim 0.15 ns ahead of the clk registers' mean,
  and the clock tree stage's estimate put them at the mean, but the routed
  extraction reads `stat_error`'s clock 0.413 ns ahead of it, 0.087 ns inside
  the sign-off's port-skew window of 0.5 ns: the stage's estimate of that tap
  net is 0.4 ns late, as in run 018, and is not mended.
* The decoder holds back its decision on a rejection too, but no rejection
  comes while a decision is on its way in any bench run, so that term is
  not tested (tests/unit/README.rst).
* The parser's assertion on its shared comparator is guarded by rst_n alone.
  From an all-ones start, before the reset has reached it, it fires in the
  TAP bench; the chip bench's runs from a random start pass.

Open at 2.0, each with its reason in the file named:

* Each scan chain starts at its flop nearest its scan-in pad, but the chains
  take their flops by region, and four chains have no flop near their pad:
  the first flops lie 0.24 to 2.93 mm from their pads (chain 5 the farthest,
  against 3.35 mm in release 1.2; runs/020-release20-mbist-request.rst). An
  order that gave every chain a head within about 0.5 mm broke the 500 um
  hop limit on the final placement (flow/scan_order.py).
* The abort bench does not catch every dropped term of the decoder's idle
  gate: a copy without both read terms fails, but a copy without only one of
  them, without ctx_quiet or without mq_idle passes, since the next
  dec_start restarts the clock (tests/unit/README.rst). The decoder bench
  and the chip bench cover those terms only as far as their own runs go.
* The store and front-end benches compare the gated RTL with an open-gate
  copy at their outputs only; only the decoder bench also raises scan_en and
  compares registers (tests/unit/README.rst).
* The blitter stays clocked while a quiesce is held and after an aggregate's
  copy-out until the next symbol starts. This costs power only.
* The hold arms of the clock-gated register groups run only with scan_en
  high. Coverage leaves out each arm whose line text stands on no other line
  of its module (signoff/thrush_sdd.toml, written by
  scripts/coverage_hold_arms.py, whose `--check` compares the entries with
  the RTL). The other arms stay in coverage as missed branches, because the
  sign-off would leave out every line with the same text.
* The TAP keeps release 1.3's ungated data register (doc/plan.rst, "RTL
  freeze").
* The full-layer flow takes about 20 minutes, 7.5 of them placement with
  the scan ordering (run 020, two builds side by side with six threads
  each).
* Through the slow timing model the output port reads 0.19 to 0.29 ns
  worse than flat timing, so `out_data[10]` shows -0.187 ns of setup slack
  where the sign-off's flat timing shows +0.095 ns, and through the fast
  model `out_valid` shows -0.029 ns of hold slack against +0.059 ns, because
  a model cannot remove the clock pessimism that the output registers share
  with out_clk (runs/020-handoff.txt; doc/integration.rst, "Hand-off
  views"). `make check-handoff` allows that pessimism and passes.

Release 1.2's open points, which 2.0 keeps:

* The kit's bond pad against the kit's I/O cell misses three of the kit's
  recommended pad rules, which the sign-off does not count (it takes both
  cells as black boxes) and `make check-bond-pads` lists with their figures:
  Pad.d1R (opening to Activ 8.14 um, 11.2 recommended), Pad.fR (no 7 um exit
  metal: the bond pad abuts the pin strip, and a 7 um strip would not fit
  the die-area limit) and Pad.kR (the bond pad's own 144 TopVia2 cuts under
  its opening) (doc/integration.rst, "Die and pads", which also accounts for
  the 919 Pad.fR markers of the DRC).
* 50,230 synthesized cells (run 020) against the specification's estimate
  of 31,000 (42,419 logic cells at SYM_MAX_WIDTH 384 in run 001; the stored
  rows and clock gates of release 2.0 add about 4,100, and the mends of
  b2b2e75 about 1,100 more), and 1,185 spare cells on top.
* The half of the rated current rests on an activation energy of 0.9 eV and
  a current exponent of 2 taken from the literature, since the kit gives
  neither; with an exponent of 1 the derating would be about a quarter,
  which the worst wire (20.1% of the rated limit in run 020) and the worst
  via (26.7%) would miss (doc/plan.rst, "Current density").
* The current check gives each via of the IR analysis to the nearest via
  array by its distance to the array's box. In run 011 that gave the vias at
  a one-row sliver to the larger array beside it. The grid now has no such
  sliver, and the check counts every array that it bounds (none in run 012),
  but the matching itself is unchanged (scripts/README.rst).
* The proofs of release 1.3's mutants 18 and 29, which stay in `make formal`,
  rest on four facts taken from reading the RTL, and their controls fail only
  by induction, since no context request is reachable from reset within a
  practical depth (tests/formal/README.rst, "Open").

The design review's finding F1 is shown by a proof that no abort, in either
cycle of its window, leaves index entries allocated (make formal). The
flow's timer reads the worst blitter path 0.29 ns more pessimistically than
the sign-off at the slow corner (run 008), because the kit's Liberty carries
pin capacitance ranges that the sign-off's copy lacks and the router's
extraction gives 2.2% more capacitance; the flow repairs against the worse
reading, so its margins are real (runs/008-full-signoff.rst).

The RTL was frozen at commit 07801b1 and changed after freeze for release
1.2 (the revision wrapper and the package's IDCODE, commit 46f638b), for
release 1.3 (CLEAR_FULL and REVISION 3, commit 403657c) and for release 2.0
(the power recovery and REVISION 4, from run 014's figures; the input FIFO's
entries as registers after run 016, 303d6af; and the mends of faults found
at the pins, b2b2e75, now the freeze commit; doc/plan.rst, "RTL freeze").
The core outline is frozen with it (core side 2846.34 um). A later change to
rtl/ needs a reason from a sign-off report, a review item or a failing test.

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core energy on the decode workload | at most 0.80 of release 1.3's | 73.29 uJ against 152.07 uJ (run 014): 0.482; average core power 24.45 mW over 299,734 clk cycles, from the release of rst_n to the end of test=workload | 020, 2f7356b |
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow, typical and fast); worst clk-to-clk path 0.00 at a shift lockup latch, which borrows time; output port 0.064 ns at the slow corner; gate enables 1.476 ns at the gate's own clock pin (flow, clock tree stage) | 020, 2f7356b |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.059 ns (fast corner, out_valid); +0.323 ns at the slow corner in every mode, shift mode with scan_en timed | 020, 2f7356b |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 020, 2f7356b |
| Clock-tree transition | 0.3 ns (plan) | 0.237 ns at the slow corner, every mode (check-clock-slew; 0.267 ns in release 1.3); register clock pins 132 ps at typical (sign-off, limit 150 ps); skew 1.396 ns with the SRAM taps, against 1.162 ns in release 1.2 and 1.3 | 020, 2f7356b |
| Starting utilization, frozen core outline | 54%; die at most 12,760,000 um2 | 54.67% over the L (check-floorplan); die 3572.10 um square, 12,759,898 um2 | 020, 2f7356b |
| Bond pads | one on every pad cell, in the seal ring | 68 of 68, openings 65.725 um square, 25.735 um from the seal ring (check-bond-pads); Pad.d1R, Pad.fR and Pad.kR listed, see Status | 020, 2f7356b |
| Spare cells | clusters on a lattice of about 300 um, complete, tied, clocked and scanned | 79 clusters, 1,185 cells, all complete, fixed and tied (check-spares, empty change list); farthest register from a spare 289.3 (BUF_8) to 319.8 um (NAND2) | 020, 2f7356b |
| Revision field | version in metal, read at the TAP | IDCODE 0x45DD0001; the metal sets version 4, equal to the package's (check-spares); bench, TAP unit bench and routed-netlist MBIST read it | 020, 2f7356b |
| Clock gating | never an idle-unit gate on the output port, a synchronizer, the MBIST sequencer, an SRAM wrapper or a macro clock (plan) | check-clock-gating passes on the synthesized and routed netlists: 7,425 of 8,183 routed registers behind a gate, 4,584 behind the decoder's or the blitter's idle gate; its test sees each bad netlist fail | 020, 2f7356b |
| Scan chain lengths | within one flop | 1016 and 1015, eight chains, longest hop 411 um (limit 500); each chain starts at its flop nearest its scan-in pad, 0.24 to 2.93 mm from it | 020, 2f7356b |
| Scan shift through every chain | all bits | pass on the routed netlist: eight chains, every bit shifted through | 020, 2f7356b |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 cycles, no failing SRAM; a stuck cell in each SRAM model in turn shows in its own fail bit only (RTL and routed netlist) | 020, 2f7356b |
| Hold buffers | < 8% of cell area | 2.54% (2,386 cells, check-hold on the final DEF) | 020, 2f7356b |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | 0.81% on the worse rail at the MBIST load (typical corner), fed at the six VDD and six VSS pads; 0.82% on VDD and 0.85% on VSS at the 1.32 V corner (128.3 mW) | 020, 2f7356b |
| Current density of the grid | half the kit's DC limits (rated at 105 C), at 125 C (plan) | at the 1.32 V corner, 1.25 x the MBIST load: worst wire a Metal1 rail at 40.2% of the allowed half (20.1% of rated), worst via a TopVia1 array at 53.4% (26.7% of rated) (check-via-current; its test sees a one-row sliver fail) | 020, 2f7356b |
| Power, worse load (MBIST on all 12 SRAMs) | (for IR), not above release 1.3's | 101.50 mW at the typical corner, against 122.84 mW | 020, 2f7356b |
| Power, decode with streaming fetch | (for IR) | 38.64 mW; IR 0.34% on VDD, 0.39% on VSS (make power-other) | 020, 2f7356b |
| Row overhead | <= 8 cycles a row | 3 | bench test=fetch_rowover, 020 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch_rowover, 020 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch_rowover, 020 |
| Cells | about 31,000 | 50,230 synthesized, and 1,185 spare cells | 020, 2f7356b |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply), each with its bond pad | 020 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring, bond pads and our own Activ, GatPoly and metal fill; 0 markers with density and the extra rules; LVS passes | 020, 2f7356b |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, from a fresh clone and an empty build folder; at the release bars **SIGNOFF PASS**, 30 checks, record 24 of 24, mutants 27 of 30 by the locked chip bench (release run of 93d4a96) | 020, 2f7356b |

## Independent check of the test streams

Debian's jbig2dec 0.20 decodes every stored dictionary of every generated
case, placed on a page by a text region, and agrees with the reference
model; model/README.rst lists the streams. It cannot read one aggregate
with refinement template 0 inside a text region (segment 33 of the
aggregate case), which is skipped with its reason printed; that path is
compared on five page text regions instead. jbig2dec reads the long form of
the referred-to segment count differently from T.88, so the long form is
checked against the model's own parser only.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the top is `thrush_sdd` |
| tb/ | chip-level testbench, written from the interface document alone |
| model/ | reference model at the pins, test-stream encoder, case generator |
| tests/cases/ | generated test streams and expected responses |
| tests/netlist/ | scan shift, MBIST and four-state reset benches for netlists |
| tests/unit/ | unit benches of the decoder, the store and the front end |
| constraints/ | SDC for the func, shift, capture and mbist modes |
| flow/ | floorplan, pads, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| scripts/ | own sign-off checks, GDS merge and fill, layout picture |
| signoff/ | sign-off configuration with the locked limits |
| doc/ | plan (the specification), interface, design review |
| runs/ | table of runs and a record of each that decided something |
| tools/ | the commands of the team's tools, their versions and which runs each step |

## Building and testing

Required tools: the `signoff` sign-off command, the team's synthesis,
place-and-route, simulation and equivalence tools (named with their versions
in tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with pytest, and
Debian's jbig2dec for the model's cross-check. The kit is IHP SG13G2 under
`$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, the unit benches of tests/unit, the sign-off's
lock, design, bench, coverage and mutants checks (coverage must reach 90% of
lines and branches), the formal proofs of tests/formal (make formal), the flow
through placement with its checks (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, the floorplan and scan
targets, the spare clusters), the early sign-off on the placed design, the
equivalence of the placed netlist with the RTL, and the netlist simulations.

The flow through placement in CI is the full-layer flow from the current RTL,
the same flow that builds the layout of release 2.0.

The layout and its sign-off:

| Target | Builds or runs |
|---|---|
| `make place` | full-layer flow: synthesis, floorplan with pads, grid and pad straps, scan, placement |
| `make gds` | full-layer flow: clock trees, routing, finish, the last repair with power recovery, GDS with seal ring and fill, in build/pnr |
| `make handoff RUN=NNN` | GDS, abstract LEF, timing models at three corners, netlist, SPEF, SDC, the routed-netlist scan and MBIST results, timing and IR reports with drop maps, and a manifest, in build/handoff |
| `make check-handoff` | the hand-off views read back: LEF, netlist against the kit, each corner's timing model against flat timing |
| `make -k signoff` | the sign-off command in full, then our own checks (scripts/README.rst) and the scan and MBIST simulations of the routed netlist, whose results go to build/handoff |
| `make power-other` | power and IR of the load that [power] does not name |
| `make power-hot` | power and IR of the worse load at the 1.32 V corner, for the current check (run by `make signoff`) |
| `make pad-docs RUN=NNN` | doc/pad_table.rst and doc/bonding_diagram.png from the final layout |
| `make spare-docs RUN=NNN` | doc/spare_table.rst, the spare clusters of the final layout, once the spare check passes |
| `make base` | release 1.2 rebuilt from its release commit's own files in build/base, accepted only if its final DEF's SHA-256 starts with run 012's e16e285c |
| `make release` | release 1.3: the base, the ECO stage of eco/ (flow/eco.mk) and its GDS in build/eco, and the synthesized netlist of the RTL; run it at release 1.3's commit, 972bb9f, since the RTL and the flow have changed since |
| `make compare-gds` | a metal-only change's GDS against its base, layer by layer |
| `make eco-picture RUN=NNN` | doc/eco_change.png, a metal-only change's new, cut and kept wiring |

`make signoff`, `make handoff` and the own checks read the full-layer
layout in build/pnr (LAYOUT_DIR), and signoff/thrush_sdd.toml names its
files, with no [frozen] table. Two own checks of a metal-only change do not
apply to a full-layer build and are not run: the comparison of the GDS with
a base (`make compare-gds` and its test), since every mask is new, and the
spare check's change list, since no spare is taken. The spare check runs
with an empty change list, so every spare must be tied and the revision
pairs must set the package's version. The scripts and tests of both stay for
the next metal-only change.

| Own check | Full-layer build | Reason |
|---|---|---|
| check-spares, test-spares | run, empty change list | no spare is taken; version from the package |
| compare-gds, test-compare-gds | not run | every mask of a full-layer build is new |

From synthesis to GDS the full-layer flow takes about 20 minutes with the
committed six threads for place and route (run 020, two builds side by
side; 28 minutes in run 019). A full sign-off takes about two hours, most of
it in the kit's DRC with its extra rules (run 020's took 120 minutes at
twelve cores, its DRC 108; run 013's 88 at eight). `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Releases

Release 2.0 is the layout of run 020 (layout built at commit 2f7356b, the
sign-off at 1afd57e with the same layout inputs), a full-layer build from
the RTL with the mends of doc/plan.rst ("RTL freeze", freeze at 54ea100),
signed off in full (SIGNOFF PASS, 29 checks). Its release run, of commit
93d4a96 from a fresh clone with an empty build folder, gave run 020's final
DEF and GDS again and ended with SIGNOFF PASS, 30 checks (record 24 of 24,
mutants 27 of 30 by the locked chip bench; the kit's extra DRC rules are
left out at the release bars above 10,000 cells and ran in run 020 with no
marker; runs/020-release.txt). It has release
1.3's pins, modes, clocks, port budgets and die, the interface's behaviour
that the integration notes list under "Release 2.0", new masks throughout,
the power recovery of doc/plan.rst ("Row buffers", "Clock gates") and
version 4 in the revision field (IDCODE 0x45DD0001). `make gds` builds it
from this commit. Run 019's layout of the RTL before the last mend (freeze
b2b2e75) passed its sign-off but failed its release run on mutants
(runs/019-release.txt), and run 017's layout of the RTL before the mends
(commit 303d6af) passed its release run (commit 70da2e0,
runs/017-release.txt); both are replaced.

Release 1.3 is the layout of run 013 (commit 4f48865), signed off in full,
and at the release bars by the release run of commit 972bb9f, which records
it, from a fresh clone with empty build folders (SIGNOFF PASS, 31 checks,
[frozen] and record 24 of 24 among them; runs/013-release.txt). It is
release 1.2's masks with new Metal1 to Metal4 and Via1 to Via3: CTRL bit 3
CLEAR_FULL on three spare cells, and version 3 in the revision field
(IDCODE 0x35DD0001). Its base is release 1.2 rebuilt from commit 4aa4e77 by
`make base`, whose final DEF equals run 012's (SHA-256
e16e285c229caae8a12c1426e5378a71cc4d99bd4072382abfceee7613e4b0d9); the
rebuilt GDS differs from the handed-off one only in the write time in its
headers. Releases 1.2 and 1.1 stay buildable from their own commits with
`make gds` there.

What 1.3 changes from 1.2:

* The function: CTRL bit 3 is CLEAR_FULL. It clears `stat_full` at once and
  leaves the store, the index and every queued fetch alone; a refusal for
  want of space in the same cycle leaves the flag set. The bits of one CONFIG
  value act in the order CLEAR_ERROR, CLEAR_FULL, RESYNC, CLEAR_STORE, and
  bits 7 to 4 stay ignored (doc/interface.rst, CTRL). The RTL change is
  commit 403657c, now the freeze commit (doc/plan.rst, "RTL freeze").
* The layout: the change list in eco/ takes the NOR2 and the BUF_8 of spare
  cluster x2y4, beside the CONFIG decode, and the MUX2 of cluster x3y4,
  beside the parser's flag, and puts the clear on the flag's hold term; bit 0
  of the revision field moves to its tie-high cell (eco/README.rst). The
  ECO stage changes no cell, clock net or scan connection, and the sign-off's
  [frozen] check finds no change to the ports, pins, outline, base layers,
  clock tree or the six masks above Metal4.
* The masks: Metal1 to Metal4 and Via1 to Via3 are new, fill included on
  the changed metals; every other layer of the GDS equals release 1.2's
  (`make compare-gds`). From 1.3 the GDS is written without a time stamp,
  and the hand-off manifest records the full SHA-256 of the final DEF and GDS.
* Verification: a chip bench test (test=clear_full, also run by the
  sign-off's gate-level simulation of the routed netlist), a parser unit-bench
  case for the same-cycle refusal that fails on an RTL with the clear first,
  the model's tests, and every unit bench now in `make ci`.

Open at 1.3, each with its reason in the file named. Release 2.0 is a
full-layer build, and only the last point bears on it (Status):

* The ECO stage joins a net that keeps wiring at its kept pin nearest the
  new pin, not at the nearest point of its wiring, since the router connects
  pins only; `stat_full`'s new branch runs 88 um from the flag's own output
  pin where its trunk passes 3 um from the MUX2 (eco/README.rst).
* In the scratch session the joined nets lack their other pins, so the
  router counts their kept wiring against those pins (35 markers, none at a
  new wire). The changed layout is judged with every pin in place: by the
  router's checker around each new connection, and in full by the sign-off's
  routing, DRC and LVS (runs/013-metal-eco.rst).
* The GDS comparison holds release 1.3 against release 1.2 rebuilt from its
  commit, so a change in the merge, seal ring, fill or the kit's cell GDS
  since release would sit in both. The rebuilt GDS differs from the handed-off
  one only in its write time (runs/013-metal-eco.rst); from 1.3 the full
  hashes are recorded.
* The spare check holds the spares and pins that the change list names, but
  cannot see an unlisted pin move on a cell that is not a spare, since it
  reads only the final layout (scripts/README.rst).
* Chain 6's first flop lies 3.35 mm from its scan-in pad (0.361 ns of slack
  against the 10 ns bound at the slow corner), set by the chain order. The
  next full-layer build should start each chain at the flop nearest its pad.

Release 1.2 is the layout of run 012 (commit 1fe04c7), signed off in full,
and at the release bars by the release run of commit 4aa4e77, which records
it, from a fresh clone with an empty build folder (SIGNOFF PASS, 30 checks,
record 24 of 24; runs/012-release.txt). It is release 1.1's bondable
die prepared for metal-only changes. What changed from 1.1:

* 79 spare clusters (1,185 cells) over the L, their scan flops clocked,
  reset and scanned like the clk domain's own, the chains 967 and 966 long;
  the own spare check (`make check-spares`, also in `make ci-flow` on the
  placed design) and its failing copies; the cluster table in
  doc/spare_table.rst (`make spare-docs RUN=NNN`);
* the revision field in the IDCODE, which now reads 0x25DD0001 (version 2),
  with the expected value written once in the package for every bench;
* the grid draws no one-row via piece where a core strap's via splits a pad
  strap's landing, and the current check judges every wire and via array
  against half of the rated limit, with a test that cuts a landing into a
  one-row sliver and sees the check fail;
* the out_clk tap may take any net of the tree, and the output registers'
  clock may go behind buffers, so that out_clk leads them by the aimed 1 ns
  or more at the clock-tree stage (runs/012-spare-cells.rst);
* the flow leftovers of 1.1 (an unused field of the clock tree's net table,
  a redundant name test in the port move, a doubled blank line) are gone.

Release 1.1 is the layout of run 011 (commit 90165ad), signed off in full,
and at the release bars from a fresh clone of commit bc5a629 with an empty
build folder (runs/011-release.txt): release 1.0's chip in a bondable die,
with a 70 um bond pad and its passivation opening on every pad cell (die
3572.10 um, against 3451.14 um at 1.0).

Release 1.0 is the layout of run 010 (commit 42ec8c7), signed off in full and
at the release bars at that commit, in a die of 3451.14 um with no bond pads.
Its figures are in runs/009-clean-signoff.rst and runs/010-lock-signoff.rst.

To build and sign off the full-layer layout from a clean checkout, with the
tools of Building and testing (tools/README.rst names the team's synthesis,
place-and-route, simulation and equivalence tools with their versions) and
the IHP SG13G2 kit under `$PDK_ROOT`:

    make gds                                   # synthesis to GDS in build/pnr, about 25 minutes
    make -k signoff SIGNOFF_ARGS=--record      # the sign-off in full and the own checks, about 2 hours
    make handoff RUN=NNN && make check-handoff # hand-off views, reports, manifest, read-back
    signoff run signoff/thrush_sdd.toml --release

Release 1.3 is rebuilt from a checkout of its commit (972bb9f), where
`make base` (release 1.2 from its commit, about 10 minutes) and then
`make release` (the ECO stage and release 1.3's GDS, about 3 minutes) come
ahead of the same sign-off and hand-off steps.

`make handoff` follows `make signoff`, since the timing models are written
from the sign-off's extraction of each corner, and it runs `make
power-other` (the other load's power and IR) when its results are missing. The release run compares its figures with
runs/signoff.csv, so it follows a recording run. The layout repeats exactly
with the committed thread counts: two clean builds of 2f7356b gave the same
final DEF and GDS (run 020), as two of deb33e3 did (run 019) and two of
402785c (run 017); two clean builds of 90165ad gave
byte-identical final DEFs, as the clean builds of 214ccc2, 6863fb5 and
42ec8c7 did for release 1.0.
