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

The picture is the routed chip of run 008: the SRAMs along the store and
decode channels, the empty notch at the southeast corner, the pad ring with
a strap from each core supply pad to the power ring.

## Status

The chip is **signed off**: the full sign-off run 008 (commit 3c58eef)
ends with SIGNOFF PASS. All 29 checks that apply pass, among them setup and
hold in all four modes at the slow, typical and fast corners with extracted
parasitics, slew and load, clock-domain crossings, the power grid and static
IR drop at the worse load, routing, antennas, the kit's DRC with its extra
rules and density, LVS, gate-level simulation, equivalence and the RTL
check; runs/008-full-signoff.rst has the figures and runs/signoff.csv the
recorded ones. Every own check of `make signoff` passes on the same layout
(scripts/README.rst), and CI passes from a clean clone. Nothing is pending.

Known weaknesses: the chip has 44,765 synthesized cells against the
specification's estimate of 31,000 (42,419 logic cells at SYM_MAX_WIDTH 384,
run 001). Five mutants survive the testbench (4, 18, 20, 29 and 95); none of
them changes a value at the pins that the runs can see, and survivor 4 is
equivalent at the pins by reading the RTL (run 007), not by a proof. The RESYNC sweep of test=resync hit
the window of design review item F1 in 2 of its 40 attempts, both in the same
cycle of that two-cycle window; that the other cycle cannot be reached from
the pins rests on reading the RTL, not on a test. The flow's
timer reads the worst blitter path 0.29 ns more pessimistically than the
sign-off at the slow corner (run 008), because the kit's Liberty carries pin
capacitance ranges that the sign-off's copy lacks and the router's extraction
gives 2.2% more capacitance; the flow repairs against the worse reading, so
its margins are real (runs/008-full-signoff.rst). Current density is checked only as far as runs/008-full-signoff.rst
says: every layer's largest current passes at its narrowest grid wire, and
vias are left unjudged.

The RTL is frozen at commit 07801b1 (doc/plan.rst, "RTL freeze"). A later
change to rtl/ needs a reason from a sign-off report, a review item or a
failing test.

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow and fast); worst clk-to-clk path 0.00 at the shift lockup latch, which borrows time | 008, 3c58eef |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.088 ns (out_data[10], fast corner) | 008, 3c58eef |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 008, 3c58eef |
| Starting utilization | 54% | 53.71% over the L | 003, 1c102c0 |
| Scan chain lengths | within one flop | 947 and 946, eight chains, longest hop 400 um (limit 500) | 008, 3c58eef |
| Scan shift through every chain | all bits | pass on the routed netlist: eight chains, every bit shifted through | 008, 3c58eef |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 cycles, no failing SRAM (RTL bench and routed netlist) | 008, 3c58eef |
| Hold buffers | < 8% of cell area | 2.28% (1,866 cells, check-hold on the final DEF) | 008, 3c58eef |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | 1.02% on VDD, 1.12% on VSS at the MBIST load, fed at the six VDD and six VSS pads | 008, 3c58eef |
| Power, worse load (MBIST on all 12 SRAMs) | (for IR) | 122.8 mW at the typical corner, 78.1 mW of it in the SRAMs | 008, 3c58eef |
| Power, decode with streaming fetch | (for IR) | 66.0 mW; IR 0.67% on VDD, 0.71% on VSS (make power-other) | 008, 3c58eef |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, 3c58eef |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, 3c58eef |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, 3c58eef |
| Cells | about 31,000 | 44,765 synthesized (42,419 logic cells at SYM_MAX_WIDTH 384, run 001) | 008, 3c58eef |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply) | 008 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring and our own Activ, GatPoly and metal fill; 0 markers of 863 rules with density and the extra rules; LVS passes | 008, 3c58eef |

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
mutants checks (coverage must reach 90% of lines and branches), the flow
through placement with its checks (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, the floorplan and scan
targets), the early sign-off on the placed design, the equivalence of the
placed netlist with the RTL, and the netlist simulations.

The layout and its sign-off:

| Target | Builds or runs |
|---|---|
| `make place` | synthesis, floorplan with pads, grid and pad straps, scan, placement |
| `make gds` | clock trees, routing, finish, the ECO stage, GDS with seal ring and fill |
| `make handoff` | GDS, abstract LEF, timing models at three corners, netlist, SPEF, SDC in build/handoff |
| `make -k signoff` | the sign-off command in full, then our own checks (scripts/README.rst) and the scan and MBIST simulations of the routed netlist, whose results go to build/handoff |
| `make power-other` | power and IR of the load that [power] does not name |

A full sign-off takes about 80 minutes at eight cores, most of it in the
kit's DRC with its extra rules. `make signoff SIGNOFF_ARGS=--record` renews
runs/signoff.csv.
