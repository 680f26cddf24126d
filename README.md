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

The picture is the routed chip of run 009: the SRAMs along the store and
decode channels, the empty notch at the southeast corner, the pad ring with
a strap from each core supply pad to the power ring.

## Status

Release 1.0. The chip is **signed off**: the clean-build sign-off run 010
(commit 42ec8c7, built from synthesis in a fresh clone with an empty build
folder, beside the locked limits) ends with SIGNOFF PASS, the lock check
included, and the release run of the same layout (`--release`, same commit)
with SIGNOFF PASS at the release bars. Run 010's final DEF is byte-identical
to that of run 009 (commit 6863fb5), and its 145 sign-off figures equal run
009's except the simulator's run time, so the figures below name run 009,
which first measured them. Setup and hold pass in all
four modes at the slow, typical and fast corners with extracted parasitics,
with scan_en timed in shift mode, as do slew and load, clock-domain
crossings, the power grid and static IR drop at the worse load, routing,
antennas, the kit's DRC with its extra rules and density, LVS, gate-level
simulation, equivalence, the RTL check and the die-area goal of the frozen
outline. Every own check of `make signoff` passes on the same layout
(scripts/README.rst), among them the slew at every clock-tree pin and the
current per cut of every supply via array, and so does the read-back of the
hand-off views. runs/009-clean-signoff.rst has the figures,
runs/010-lock-signoff.rst the re-sign of release 1.0, and
runs/signoff.csv the recorded ones. Nothing is pending.

Open at 1.0, each with its reason in the file named:

* The die has no bond pads or passivation openings. The pad cells stand
  70 um inside the die edge with the seal ring outside them, which leaves no
  room for the kit's 70 um bond pads inside the frozen outline
  (doc/integration.rst, "Die and pads").
* 44,765 synthesized cells against the specification's estimate of 31,000
  (42,419 logic cells at SYM_MAX_WIDTH 384, run 001).
* Mutants 18 and 29 are proved equivalent at the decoder's ports, but their
  proofs rest on four facts taken from reading the RTL, and their controls
  fail only by induction, since no context request is reachable from reset
  within a practical depth (tests/formal/README.rst, "Open"). Mutant 20 is
  caught by test=errors, and 4 and 95 are proved equivalent as well
  (tb/README.rst).
* The via current check judges VDD and VSS at the power corner (25 C) against
  limits that the kit rates at 105 C, and no hot-corner analysis was run.
* Through the timing models, the output port reads up to 0.15 ns worse than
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
outline is frozen with it (core side 2846.34 um, die 3451.14 um). A later
change to rtl/ needs a reason from a sign-off report, a review item or a
failing test.

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow, typical and fast); worst clk-to-clk path 0.00 at a shift lockup latch, which borrows time | 009, 6863fb5 |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.092 ns (bank3 A_BIST_WEN, fast corner); shift mode with scan_en timed +0.257 ns at the slow corner | 009, 6863fb5 |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 009, 6863fb5 |
| Clock-tree transition | 0.3 ns (plan) | 0.272 ns at the slow corner, every mode (check-clock-slew); register clock pins 88.7 ps at typical (sign-off, limit 150 ps) | 009, 6863fb5 |
| Starting utilization, frozen outline | 54%; die at most 11,910,400 um2 | 53.69% over the L (check-floorplan); die 3451.14 um square, 11,910,367 um2 | 009, 6863fb5 |
| Scan chain lengths | within one flop | 947 and 946, eight chains, longest hop 363 um (limit 500) | 009, 6863fb5 |
| Scan shift through every chain | all bits | pass on the routed netlist: eight chains, every bit shifted through | 009, 6863fb5 |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 cycles, no failing SRAM (RTL bench and routed netlist) | 009, 6863fb5 |
| Hold buffers | < 8% of cell area | 1.25% (1,113 cells, check-hold on the final DEF) | 009, 6863fb5 |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | 0.99% on VDD, 1.10% on VSS at the MBIST load, fed at the six VDD and six VSS pads | 009, 6863fb5 |
| Current density of the grid's vias | kit's DC limit per cut | worst Via4 0.023 mA of 0.4, TopVia1 0.30 of 1.4, TopVia2 6.40 of 10 (check-via-current, MBIST load) | 009, 6863fb5 |
| Power, worse load (MBIST on all 12 SRAMs) | (for IR) | 121.4 mW at the typical corner, 78.1 mW of it in the SRAMs | 009, 6863fb5 |
| Power, decode with streaming fetch | (for IR) | 64.7 mW; IR 0.64% on VDD, 0.71% on VSS (make power-other) | 009, 6863fb5 |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, 009 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, 009 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, 009 |
| Cells | about 31,000 | 44,765 synthesized (42,419 logic cells at SYM_MAX_WIDTH 384, run 001) | 009, 6863fb5 |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply) | 009 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring and our own Activ, GatPoly and metal fill; 0 markers of 863 rules with density and the extra rules; LVS passes | 009, 6863fb5 |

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

A full sign-off takes about two hours at eight cores, most of it in the
kit's DRC with its extra rules (109 minutes in run 009, 83 in run 010). `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Release 1.0

Release 1.0 is the layout of run 010 (commit 42ec8c7), signed off in full
and at the release bars at that commit. It is the layout of run 009 rebuilt
byte-for-byte after a change to the sign-off configuration, which the lock
check asked for (runs/010-lock-signoff.rst). Its figures are those of the
target table above, and their record is runs/009-clean-signoff.rst. Closed at 1.0: every target of the
table, the sign-off in full and at the release bars, and every own check,
the closure items of the design review (C1 to C7) among them. Open at 1.0:
the items listed under Status (no bond pads, the cell count, the facts that
the proofs of mutants 18 and 29 take from reading, the via check's
temperature, the timing models' output pessimism). The proofs of mutants 18
and 29 came after the release run, in tests/formal only.

To rebuild and re-sign the release from a clean checkout, with the tools of
Building and testing (tools/README.rst names the team's synthesis,
place-and-route, simulation and equivalence tools with their versions) and
the IHP SG13G2 kit under `$PDK_ROOT`:

    make gds                                   # synthesis to the filled GDS, about 12 minutes
    make -k signoff SIGNOFF_ARGS=--record      # the sign-off in full and the own checks, about 2 hours
    make power-other                           # the other load's power and IR
    make handoff RUN=NNN && make check-handoff # hand-off views, reports, manifest, read-back
    signoff run signoff/thrush_sdd.toml --release

The release run compares its figures with runs/signoff.csv, so it follows a
recording run. The layout repeats exactly with the committed thread counts:
the clean builds of 214ccc2, 6863fb5 and 42ec8c7 gave byte-identical final
DEFs.
