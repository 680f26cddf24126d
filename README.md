# Thrush-SDD

Thrush-SDD is a JBIG2 symbol-dictionary decoder for printer raster
controllers, in IHP SG13G2 at a 100 MHz core clock. The host streams
dictionary segments, configuration packets and fetch requests into an 8-bit
DDR input port; the chip decodes each dictionary with its MQ arithmetic
decoder (generic templates 1 to 3, refinement templates 0 and 1, aggregates),
keeps the symbols in six SRAM banks, and streams any exported symbol to the
compositor on a 16-bit output port. It has 12 SRAMs, 68 pads, an L-shaped
core, full scan in eight chains and MBIST through a JTAG TAP.

![Placed layout](doc/layout_placed.png)

The picture is the placed chip (run 003): the SRAMs along the store
and decode channels, the empty notch at the southeast corner, the pad ring.

## Status

The chip is **not signed off**. The RTL, the testbench, the constraints of
all four modes and the flow through placement are complete, and every check
that CI runs passes at commit 7247976: the eleven testbench runs, coverage
(90% of lines and branches), mutants (27 of 30 and 19 of 20 caught), the
floorplan and scan targets, the early sign-off, the equivalence of the placed
netlist with the RTL, and the scan, MBIST and reset simulations on that
netlist. Clock tree, routing, the GDS and a full sign-off run are the next
stage (see runs/ for how far they have got); until a full run, every check
of the sign-off that needs a routed layout (timing with parasitics, hold,
electrical, routing, antennas, power and IR, DRC, LVS) is open.

Known weaknesses, found by reading the RTL and not covered by a test: a
RESYNC that lands in the one or two cycles between the decoder's start of a
segment and the store's acknowledgement may leave that segment's index
entries allocated, so that a later dictionary is refused as full. The
synthesized chip has 42,419 logic cells against the specification's
estimate of 31,000 (run 001).

## Targets

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at slow corner with OCV, func | 10 ns, WNS >= 0 | placed, ideal clocks: clk +0.37 ns, out_clk -0.31 ns (plan allows -0.5 at placement) | 003, 1c102c0 |
| Setup in shift, capture, mbist; hold at slow and fast, every mode | >= 0 | not measured on a routed chip | open |
| Setup / hold uncertainty | 0.3 / 0.05 ns | in every SDC; early sign-off sdc check passes | 003, 1c102c0 |
| Starting utilization | 54% | 53.71% over the L | 003, 1c102c0 |
| Scan chain lengths | within one flop | 947 and 946, eight chains, longest hop 456 um (limit 500) | 003, 1c102c0 |
| Scan shift through every chain | all bits | pass on the placed netlist | CI, 7247976 |
| MBIST of every SRAM from the TAP | < 40,000 cycles | 20,493 (RTL bench and placed netlist) | CI, 7247976 |
| Hold buffers | < 8% of cell area | not measured on the final layout | open |
| Static IR drop per rail, 1.25 x worse load | < 2% (1.6% at the load) | not measured | open |
| Row overhead | <= 8 cycles a row | 3 | bench test=rowover, 7247976 |
| Fetch latency, decoder idle | <= 9 cycles | 7 | bench test=fetch, 7247976 |
| Fetch stream gaps | 0 | 0 | bench test=workload and test=fetch, 7247976 |
| Cells | about 31,000 | 42,419 logic cells (45,621 with buffers, pads, macros) at SYM_MAX_WIDTH 384 | 001, 5cf3b5a |
| SRAMs, pads | 12, 68 | 12, 68 (44 signal, 24 supply) | 003 |
| GDS with seal ring and fill, final netlist, SPEF, reports | delivered | not yet | open |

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
