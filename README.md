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

The picture is the routed chip of run 005: the SRAMs along the store and
decode channels, the empty notch at the southeast corner, the pad ring.

## Status

The chip is **not signed off**. The last full sign-off run (run 005, commit
dec7447) ends with 25 checks passing, among them setup and hold in all four
modes at the slow and fast corners with extracted parasitics, clocks,
routing, antennas, LVS, gate-level simulation, equivalence and the RTL
check, and five open, each listed in signoff/pending with its figure:

* grid and ir: the supplies have no feed points yet (the supply pads carry
  no terminal and no power.sources are named), so static IR drop is not
  measured for either load
* drc: Activ and metal density under the kit's limits, because the GDS has
  metal fill only; the kit's extra rules were left out for time
* electrical: one SRAM input 15 ps over its slew limit and one buffer 15 fF
  over its load, at maximum RC
* record: no recorded figures yet

Every check that CI runs passes at commit dec7447 from a clean clone: the
eleven testbench runs, coverage (90% of lines and branches), mutants (27 of
30 and 19 of 20 caught), the floorplan and scan targets, the early
sign-off, the equivalence of the placed netlist with the RTL, and the scan,
MBIST and reset simulations on that netlist. The RTL is not frozen yet.

Known weaknesses, found by reading the RTL and not covered by a test: a
RESYNC that lands in the one or two cycles between the decoder's start of a
segment and the store's acknowledgement may leave that segment's index
entries allocated, so that a later dictionary is refused as full. The
synthesized chip has 42,419 logic cells against the specification's
estimate of 31,000 (run 001).

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, every mode | 10 ns, slack >= 0 | all 78 slack items pass (func, shift, capture, mbist; slow and fast) | 005, dec7447 |
| Hold at slow and fast, every mode | >= 0 | worst hold slack +0.091 ns | 005, dec7447 |
| Setup / hold uncertainty, 5% OCV | 0.3 / 0.05 ns | in every SDC; sign-off sdc check passes | 005, dec7447 |
| Starting utilization | 54% | 53.71% over the L | 003, 1c102c0 |
| Scan chain lengths | within one flop | 947 and 946, eight chains, longest hop 456 um (limit 500) | 003, 1c102c0 |
| Scan shift through every chain | all bits | pass on the placed netlist | CI, dec7447 |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 (RTL bench and placed netlist; routed netlist not simulated) | CI, dec7447 |
| Hold buffers | < 8% of cell area | 1.27% (flow's count on the final layout) | 005, dec7447 |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | not measured: no feed points | open |
| Power, sustained workload | (for IR) | 65.8 mW; MBIST load not computed | 005, dec7447 |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, dec7447 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, dec7447 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, dec7447 |
| Cells | about 31,000 | 42,419 logic cells (44,765 synthesized in all) at SYM_MAX_WIDTH 384 | 001, 005 |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply) | 005 |
| GDS with seal ring and fill | DRC and LVS clean | GDS with seal ring and metal fill; LVS passes; density rules fail without Activ fill | 005, dec7447 |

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
| flow/ | floorplan, pads, macros, power grid, scan, placement scripts |
| scripts/ | floorplan and scan check, layout picture |
| signoff/ | sign-off configuration with the locked limits |
| doc/ | plan (the specification), interface, design review |
| runs/ | table of runs and a record of each that decided something |
| tools/ | the commands of the team's tools, their versions and which runs each step |

## Building and testing

Required tools: the `signoff` sign-off command, the team's synthesis,
place-and-route, simulation and equivalence tools (named with their versions
in tools/README.rst), OpenROAD, Verilator, Python 3 with pytest, and
Debian's jbig2dec for the model's cross-check. The kit is IHP SG13G2 under
`$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, the sign-off's lock, design, bench and mutants
checks, the flow through placement with its checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, the floorplan and scan targets), the early sign-off on the
placed design, the equivalence of the placed netlist with the RTL, and the
netlist simulations. `make place` builds the placed chip alone; `make
groute` adds a global route with its congestion report, and `make picture`
draws the placed layout.
