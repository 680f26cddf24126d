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

The picture is the routed chip of run 011: the SRAMs along the store and
decode channels, the empty notch at the southeast corner, the pad ring with
a strap from each core supply pad to the power ring, and a 70 um bond pad
outside every pad cell.

## Status

Release 1.1, a bondable die. The chip is **signed off**: the clean-build
sign-off run 011 (commit 90165ad, built from synthesis with an empty build
folder beside the locked limits) ends with SIGNOFF PASS, the lock check and
the die-area goal included, and the release run of commit bc5a629
from a fresh clone with an empty build folder (`--release`) with SIGNOFF
PASS at the release bars. Setup and hold pass in all four modes at the slow,
typical and fast corners with extracted parasitics, with scan_en timed in
shift mode, as do slew and load, clock-domain crossings, the power grid and
static IR drop at the worse load, routing, antennas, the kit's DRC with its
extra rules and density, LVS, gate-level simulation, equivalence and the RTL
check. Every own check of `make signoff` passes on the same layout
(scripts/README.rst), among them the bond pad check, the slew at every
clock-tree pin and the current in every grid wire and via array at the
1.32 V corner, and so does the read-back of the hand-off views.
runs/011-bondable-die.rst has the figures and runs/signoff.csv the recorded
ones. Nothing is pending.

The die is 3572.10 um square. Each of the 68 pad cells has the kit's 70 um
bond pad between it and the seal ring, with its passivation opening 25.7 um
from the seal ring (doc/integration.rst, "Die and pads", and the bonding
diagram in doc/bonding_diagram.png). The grid's wires and vias are judged
for current at the 1.32 V corner, with 1.25 times the MBIST load's currents,
against the kit's limits. The kit rates them at 105 C and gives no derating
to the specification's 125 C, so the rated limits are used: the worst via
array, the 5-cut TopVia2 array where a VDD pad strap lands on the ring, is at
90.0% of its limit (a bound), so a derating of more than 10% would fail it,
and the worst wire at 30.1% (run 011).

Open at 1.1, each with its reason in the file named:

* The kit's bond pad against the kit's I/O cell misses three of the kit's
  recommended pad rules, which the sign-off does not count (it takes both
  cells as black boxes) and `make check-bond-pads` lists with their figures:
  Pad.d1R (opening to Activ 8.14 um, 11.2 recommended), Pad.fR (no 7 um exit
  metal: the bond pad abuts the pin strip, and a 7 um strip would not fit
  the die-area limit) and Pad.kR (the bond pad's own 144 TopVia2 cuts under
  its opening) (doc/integration.rst, "Die and pads").
* 44,765 synthesized cells against the specification's estimate of 31,000
  (42,419 logic cells at SYM_MAX_WIDTH 384, run 001).
* Mutants 18 and 29 are proved equivalent at the decoder's ports, but their
  proofs rest on four facts taken from reading the RTL, and their controls
  fail only by induction, since no context request is reachable from reset
  within a practical depth (tests/formal/README.rst, "Open"). Mutant 20 is
  caught by test=errors, and 4 and 95 are proved equivalent as well
  (tb/README.rst).
* Through the timing models, the output port reads up to 0.19 ns worse than
  flat timing, because a model cannot remove the clock pessimism that the
  output registers share with out_clk (doc/integration.rst, "Hand-off views").

The design review's finding F1 is now shown by a proof that no abort, in
either cycle of its window, leaves index entries allocated (make formal). The
flow's timer reads the worst blitter path 0.29 ns more pessimistically than the
sign-off at the slow corner (run 008), because the kit's Liberty carries pin
capacitance ranges that the sign-off's copy lacks and the router's extraction
gives 2.2% more capacitance; the flow repairs against the worse reading, so
its margins are real (runs/008-full-signoff.rst).

The RTL is frozen at commit 07801b1 (doc/plan.rst, "RTL freeze"), and the
core outline is frozen with it (core side 2846.34 um). Release 1.1 changed
only the band round the core (die 3451.14 um at 1.0, 3572.10 um at 1.1). A later
change to rtl/ needs a reason from a sign-off report, a review item or a
failing test.

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow, typical and fast); worst clk-to-clk path 0.00 at a shift lockup latch, which borrows time; output port 0.045 ns at the slow corner | 011, 90165ad |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.104 ns (u_rst_tck, fast corner); shift mode with scan_en timed +0.283 ns at the slow corner | 011, 90165ad |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 011, 90165ad |
| Clock-tree transition | 0.3 ns (plan) | 0.265 ns at the slow corner, every mode (check-clock-slew); register clock pins 78.8 ps at typical (sign-off, limit 150 ps) | 011, 90165ad |
| Starting utilization, frozen core outline | 54%; die at most 12,760,000 um2 | 53.69% over the L (check-floorplan); die 3572.10 um square, 12,759,898 um2 | 011, 90165ad |
| Bond pads | one on every pad cell, in the seal ring | 68 of 68, openings 65.725 um square, 25.735 um from the seal ring (check-bond-pads); Pad.d1R, Pad.fR and Pad.kR listed, see Status | 011, 90165ad |
| Scan chain lengths | within one flop | 947 and 946, eight chains, longest hop 426 um (limit 500) | 011, 90165ad |
| Scan shift through every chain | all bits | pass on the routed netlist: eight chains, every bit shifted through | 011, 90165ad |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 cycles, no failing SRAM (RTL bench and routed netlist) | 011, 90165ad |
| Hold buffers | < 8% of cell area | 1.93% (1,578 cells, check-hold on the final DEF) | 011, 90165ad |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | 0.98% on VDD, 1.09% on VSS at the MBIST load (typical corner), fed at the six VDD and six VSS pads; 1.02% and 1.14% at the 1.32 V corner | 011, 90165ad |
| Current density of the grid | kit's DC limits, rated at 105 C | at the 1.32 V corner, 1.25 x the MBIST load: worst wire Metal1 at 30.1%, worst via a 5-cut TopVia2 array at 90.0% (a bound); no derating to 125 C given by the kit (check-via-current) | 011, 90165ad |
| Power, worse load (MBIST on all 12 SRAMs) | (for IR) | 120.9 mW at the typical corner, 78.1 mW of it in the SRAMs; 152.1 mW at the 1.32 V corner | 011, 90165ad |
| Power, decode with streaming fetch | (for IR) | 63.6 mW; IR 0.62% on VDD, 0.69% on VSS (make power-other) | 011, 90165ad |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, 011 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, 011 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, 011 |
| Cells | about 31,000 | 44,765 synthesized (42,419 logic cells at SYM_MAX_WIDTH 384, run 001) | 011, 90165ad |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply), each with its bond pad | 011 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring, bond pads and our own Activ, GatPoly and metal fill; 0 markers of 863 rules with density and the extra rules (919 Pad.fR markers where the kit's bond pad meets its I/O cell, which the sign-off notes and does not count); LVS passes | 011, 90165ad |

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

A full sign-off takes about two hours at eight cores, most of it in the
kit's DRC with its extra rules (109 minutes in run 009, 83 in run 010; run
011's sign-off took 102 minutes in all). `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Releases

Release 1.1 is the layout of run 011 (commit 90165ad), signed off in full,
and at the release bars from a fresh clone of commit bc5a629 with an empty
build folder (runs/011-release.txt). It is release 1.0's chip in a bondable die: the same RTL, core,
macros and grid inside a band that now holds a 70 um bond pad with its
passivation opening on every pad cell (die 3572.10 um, against 3451.14 um at
1.0; the locked die-area limit is 12,760,000 um2). What changed from 1.0:

* the outline and the pad ring (doc/plan.rst, "Die and pad ring"), the pad
  table with each bond pad's centre and opening, and a bonding diagram;
* the clock tree stage's taps, which now stay within reach of their tree
  net and get repeaters when long, and the scan stitcher's rule for a
  synchronizer's first stage (runs/011-bondable-die.rst);
* two own checks: the bond pads on the final GDS, seen to fail on copies with
  a bond pad removed or moved off its pin, and the current in every grid wire
  and via array at the 1.32 V corner with the 1.25 load factor;
* `make handoff` builds the other load's IR that it reads, the hand-off LEF
  gives each pin its bond pad, and the drop maps carry a colour scale.

Closed at 1.1: the bond pads and passivation openings, and the via check's
temperature (now judged at the corner that draws the most, against the
rated limits, with the assumption and its margin stated). Open at 1.1: the
items under Status.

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
