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

The picture is the routed chip of run 012: the SRAMs along the store and
decode channels, the empty notch at the southeast corner, the pad ring with
a strap from each core supply pad to the power ring, and a 70 um bond pad
outside every pad cell. The 79 spare clusters are too small to see at this
scale; doc/spare_table.rst lists where they are.

## Status

Release 1.2, the bondable die of 1.1 prepared for metal-only changes. The
chip is **signed off**: the clean-build sign-off run 012 (commit 1fe04c7,
built from synthesis with an empty build folder beside the locked limits)
ends with SIGNOFF PASS, the lock check and the die-area goal included. The
release run (`--release`) of commit 4aa4e77, which records run 012, from a
fresh clone with an empty build folder, ends with SIGNOFF PASS at the release
bars (runs/012-release.txt). Setup and hold
pass in all four modes at the slow, typical and fast corners with extracted
parasitics, as do slew and load, clock-domain crossings, the power grid and
static IR drop at the worse load, routing, antennas, the kit's DRC with its
extra rules and density, LVS, gate-level simulation, equivalence, the RTL
check and the mutants. Every own check of `make signoff` passes on the same
layout (scripts/README.rst), the spare check and the grid current check at
half the rated limit among them, and so does the read-back of the hand-off
views. runs/012-spare-cells.rst has the figures and runs/signoff.csv the
recorded ones. Nothing is pending.

What 1.2 adds to 1.1, with the core outline, die, macros, pad ring and bond
pads unchanged:

* 79 spare clusters of 15 cells (1,185 cells) on a 284.6 um lattice over the
  L, fixed and kept through every repair; their 158 scan flops hang on the
  clk tree, take the clk domain's reset and sit in the scan chains, so that
  a metal-only change adds no clock sink and no unscanned register. Every
  register is within 328 um of a spare of each type (doc/integration.rst,
  "Spare cells").
* A revision field: IDCODE bits 31:28 come from a tie-high and tie-low pair
  per bit, so a metal-only revision can change the version. Release 1.2
  reads 0x25DD0001 (version 2), a new mask set (doc/interface.rst, TAP).
* Current margin: every grid wire and via array carries at most half of the
  kit's rated limit at the 1.32 V corner with 1.25 times the MBIST load's
  currents, the half derived from Black's equation for 125 C (doc/plan.rst,
  "Current density"). The worst wire is a Metal1 rail at 50.2% of that
  allowed limit and the worst via a TopVia1 array at 60.3%; no via array is
  judged by a bound any more (run 012).

Open at 1.2, each with its reason in the file named:

* The kit's bond pad against the kit's I/O cell misses three of the kit's
  recommended pad rules, which the sign-off does not count (it takes both
  cells as black boxes) and `make check-bond-pads` lists with their figures:
  Pad.d1R (opening to Activ 8.14 um, 11.2 recommended), Pad.fR (no 7 um exit
  metal: the bond pad abuts the pin strip, and a 7 um strip would not fit
  the die-area limit) and Pad.kR (the bond pad's own 144 TopVia2 cuts under
  its opening) (doc/integration.rst, "Die and pads", which also accounts for
  the 919 Pad.fR markers of the DRC).
* 44,639 synthesized cells against the specification's estimate of 31,000
  (42,419 logic cells at SYM_MAX_WIDTH 384, run 001), and 1,185 spare cells
  on top.
* The half of the rated current rests on an activation energy of 0.9 eV and
  a current exponent of 2 taken from the literature, since the kit gives
  neither; with an exponent of 1 the derating would be about a quarter,
  which the worst wire (25.1% of the rated limit) would just miss and the
  worst via (30.2%) would miss (doc/plan.rst, "Current density").
* The current check gives each via of the IR analysis to the nearest via
  array by its distance to the array's box. In run 011 that gave the vias at
  a one-row sliver to the larger array beside it. The grid now has no such
  sliver, and the check counts every array that it bounds (none in run 012),
  but the matching itself is unchanged (scripts/README.rst).
* Mutants 18 and 29 are proved equivalent at the decoder's ports, but their
  proofs rest on four facts taken from reading the RTL, and their controls
  fail only by induction, since no context request is reachable from reset
  within a practical depth (tests/formal/README.rst, "Open"). Mutant 20 is
  caught by test=errors, and 4 and 95 are proved equivalent as well
  (tb/README.rst).
* Through the timing models, the output port reads worse than flat timing,
  because a model cannot remove the clock pessimism that the output
  registers share with out_clk (doc/integration.rst, "Hand-off views").
* The unit benches of tests/unit are not part of `make ci`. The parser's
  (tests/unit/front) had stopped on its watchdog since the RA2X range was
  narrowed, because its stimulus still used the old range; it was mended at
  1.2, and the other unit benches were not searched for the same staleness.

The design review's finding F1 is shown by a proof that no abort, in either
cycle of its window, leaves index entries allocated (make formal). The
flow's timer reads the worst blitter path 0.29 ns more pessimistically than
the sign-off at the slow corner (run 008), because the kit's Liberty carries
pin capacitance ranges that the sign-off's copy lacks and the router's
extraction gives 2.2% more capacitance; the flow repairs against the worse
reading, so its margins are real (runs/008-full-signoff.rst).

The RTL was frozen at commit 07801b1 and changed once after freeze, for
release 1.2: the revision wrapper and the package's IDCODE (commit 46f638b,
now the freeze commit; doc/plan.rst, "RTL freeze"). The core outline is
frozen with it (core side 2846.34 um). A later change to rtl/ needs a reason
from a sign-off report, a review item or a failing test.

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow, typical and fast); worst clk-to-clk path 0.00 at a shift lockup latch, which borrows time; output port 0.167 ns at the slow corner | 012, 1fe04c7 |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.104 ns (u_rst_tck, fast corner); +0.313 ns at the slow corner in every mode, shift mode with scan_en timed | 012, 1fe04c7 |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 012, 1fe04c7 |
| Clock-tree transition | 0.3 ns (plan) | 0.267 ns at the slow corner, every mode (check-clock-slew); register clock pins 87.0 ps at typical (sign-off, limit 150 ps) | 012, 1fe04c7 |
| Starting utilization, frozen core outline | 54%; die at most 12,760,000 um2 | 53.70% over the L (check-floorplan); die 3572.10 um square, 12,759,898 um2 | 012, 1fe04c7 |
| Bond pads | one on every pad cell, in the seal ring | 68 of 68, openings 65.725 um square, 25.735 um from the seal ring (check-bond-pads); Pad.d1R, Pad.fR and Pad.kR listed, see Status | 012, 1fe04c7 |
| Spare cells | clusters on a lattice of about 300 um, complete, tied, clocked and scanned | 79 clusters, 1,185 cells, all complete and fixed; farthest register 297.5 to 328.0 um from a spare of each type; utilization over the L 55.26% without and 55.54% with the spares (check-spares) | 012, 1fe04c7 |
| Revision field | version in metal, read at the TAP | IDCODE 0x25DD0001; the metal sets version 2, equal to the package's (check-spares); bench, TAP unit bench and routed-netlist MBIST read it | 012, 1fe04c7 |
| Scan chain lengths | within one flop | 967 and 966, eight chains, longest hop 351 um (limit 500) | 012, 1fe04c7 |
| Scan shift through every chain | all bits | pass on the routed netlist: eight chains, every bit shifted through | 012, 1fe04c7 |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 cycles, no failing SRAM (RTL bench and routed netlist) | 012, 1fe04c7 |
| Hold buffers | < 8% of cell area | 1.47% (1,240 cells, check-hold on the final DEF) | 012, 1fe04c7 |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | 0.997% on VDD, 1.082% on VSS at the MBIST load (typical corner), fed at the six VDD and six VSS pads; 1.036% and 1.125% at the 1.32 V corner | 012, 1fe04c7 |
| Current density of the grid | half the kit's DC limits (rated at 105 C), at 125 C (plan) | at the 1.32 V corner, 1.25 x the MBIST load: worst wire a Metal1 rail at 50.2% of the allowed half (25.1% of rated), worst via a TopVia1 array at 60.3% (30.2% of rated); no array judged by a bound (check-via-current) | 012, 1fe04c7 |
| Power, worse load (MBIST on all 12 SRAMs) | (for IR) | 122.8 mW at the typical corner, 78.1 mW of it in the SRAMs; 154.5 mW at the 1.32 V corner | 012, 1fe04c7 |
| Power, decode with streaming fetch | (for IR) | 65.6 mW; IR 0.62% on VDD, 0.70% on VSS (make power-other) | 012, 1fe04c7 |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, 012 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, 012 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, 012 |
| Cells | about 31,000 | 44,639 synthesized (42,419 logic cells at SYM_MAX_WIDTH 384, run 001), and 1,185 spare cells | 012, 1fe04c7 |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply), each with its bond pad | 012 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring, bond pads and our own Activ, GatPoly and metal fill; 0 markers of 863 rules with density and the extra rules (919 Pad.fR markers where the kit's bond pad meets its I/O cell, which the sign-off notes and does not count; doc/integration.rst accounts for them); LVS passes | 012, 1fe04c7 |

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

It runs the model's tests, the sign-off's lock, design, bench, coverage and
mutants checks (coverage must reach 90% of lines and branches), the formal
proofs of tests/formal (make formal), the flow
through placement with its checks (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, the floorplan and scan
targets), the early sign-off on the placed design, the equivalence of the
placed netlist with the RTL, and the netlist simulations.

The layout and its sign-off:

| Target | Builds or runs |
|---|---|
| `make place` | synthesis, floorplan with pads, grid and pad straps, scan, placement |
| `make gds` | clock trees, routing, finish, the ECO stage, GDS with seal ring and fill |
| `make handoff RUN=NNN` | GDS, abstract LEF, timing models at three corners, netlist, SPEF, SDC, the routed-netlist scan and MBIST results, timing and IR reports with drop maps, and a manifest, in build/handoff |
| `make check-handoff` | the hand-off views read back: LEF, netlist against the kit, each corner's timing model against flat timing |
| `make -k signoff` | the sign-off command in full, then our own checks (scripts/README.rst) and the scan and MBIST simulations of the routed netlist, whose results go to build/handoff |
| `make power-other` | power and IR of the load that [power] does not name |
| `make power-hot` | power and IR of the worse load at the 1.32 V corner, for the current check (run by `make signoff`) |
| `make pad-docs RUN=NNN` | doc/pad_table.rst and doc/bonding_diagram.png from the final layout |
| `make spare-docs RUN=NNN` | doc/spare_table.rst, the spare clusters of the final layout, once the spare check passes |

A full sign-off takes about two hours at eight cores, most of it in the
kit's DRC with its extra rules (109 minutes in run 009, 83 in run 010; run
011's sign-off took 102 minutes in all, run 012's 99). `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Releases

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

To rebuild and re-sign the release from a clean checkout, with the tools of
Building and testing (tools/README.rst names the team's synthesis,
place-and-route, simulation and equivalence tools with their versions) and
the IHP SG13G2 kit under `$PDK_ROOT`:

    make gds                                   # synthesis to the filled GDS, about 10 minutes
    make -k signoff SIGNOFF_ARGS=--record      # the sign-off in full and the own checks, about 2 hours
    make handoff RUN=NNN && make check-handoff # hand-off views, reports, manifest, read-back
    signoff run signoff/thrush_sdd.toml --release

`make handoff` runs `make power-other` (the other load's power and IR) when
its results are missing. The release run compares its figures with
runs/signoff.csv, so it follows a recording run. The layout repeats exactly
with the committed thread counts: two clean builds of 90165ad gave
byte-identical final DEFs, as the clean builds of 214ccc2, 6863fb5 and
42ec8c7 did for release 1.0.
