Thrush-SDD design review
========================

Each finding came from reading the requirements and the plan, and nothing had been run. The last column names the run that covers it; the results follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The lane was taken from the last two decisions. In template 1, pixel (0, 1) of a 5-wide symbol whose first row ends in 11 would read the lane for 1, 1, although x-1 and x-2 lie outside the bitmap, and the first pixel of a symbol would use IADW bits. The MQ decoder then loses sync.
     - serious
     - The lane bits are the context former's x-1 and x-2 bits, which read 0 outside the bitmap. The bypass compares macro and word addresses.
     - bench runs test=generic and test=workload (rows after a row ending in ones, symbols after IADW values with low bits set)
   * - R2
     - Nothing mapped an export number to an index entry. A dictionary that decodes three symbols, one of them only a component of an aggregate, and exports the other two would return the component for export 0, and re-exported input symbols had no entry in its range at all.
     - serious
     - At a segment's end the store writes the export entries in export order, with alias entries for re-exported inputs. The dictionary table holds the first entry and the count.
     - bench run test=aggregate (non-exported components, re-exported inputs, a later dictionary refining against them, every export fetched)
   * - R3
     - A read and a write of one context word met on the same edge. In template 3, after a white run, a pixel reads lane 2 of the word that the write of three pixels earlier (lane 0) lands on. A lane-only bypass misses it, and the kit's model returns the old word, so simulation would pass.
     - serious
     - Whole words are written back, and a bypass of the last three written words replaces the whole registered word on an address match, so a colliding read is never used.
     - bench runs test=generic and test=workload, on RTL and netlist, with the two-port model that scrambles a colliding read
   * - R4
     - Decoder bursts starved a fetch. A blit of 64 words or a copy-out of 1024 words on the bank being fetched empties the four-word buffer after 16 cycles, and out_valid drops inside a response.
     - serious
     - The fetch has first claim on its bank whenever it holds or has in flight fewer than four words, which gives it one slot in four. Blits, copy-out and reference loads stall.
     - bench run test=workload (fetches on the bank being blitted and copied out, fetch_gap_cycles 0, row_overhead_cycles at most 8)
   * - R5
     - A reset of one side alone started MBIST. After a run, the tck-side toggle stays at 1, and a clk-side edge flop cleared by rst_n (or a TAP reset) sees a change and runs March over the store during the next dictionary.
     - serious
     - The start is a level in a TAP register, cleared by TAP reset and by rst_n. The clk-side synchronizer and edge detector come out of reset at 0, the value that the cleared request holds, so a reset of either side alone makes no rise, the next write of 1 after either reset makes one, and a fall aborts a run.
     - bench runs test=reset_core, test=reset_tap and test=reset_both (each reset after a run and during one); the TAP bench's writes of 1 after an rst_n that cut a run and in the first clk cycles after rst_n's reset ends (tests/unit/front)
   * - R6
     - MBIST could start while a fetch read bank 2 and the decoder used the context memories. BIST_EN rose next to a functional access, which the macro forbids, the fetch streamed March data with out_valid high, and the table still listed symbols that now read 0.
     - serious
     - Entry and exit go through a quiesce: input stops, a response ends with code 3, functional MEN is held low a cycle on each side of BIST_EN, and the table and allocator are cleared.
     - bench run test=mbist (started mid-decode and mid-fetch), and the wrapper assertion on the BIST_EN rule
   * - R7
     - AT pixels outside the buffered rows. A legal generic AT pixel at ATY = -5 reads a row that is not buffered, so the dictionary decodes wrongly without any sign. Refinement AT pixels likewise.
     - serious
     - The plan states the AT range that the row buffers serve, and the parser rejects other positions with stat_error and skips the segment by its length.
     - bench run test=errors (AT at each edge of the range and one step beyond)
   * - R8
     - The status outputs had the output port's clk-relative budget. Pad, tree, clock-to-output and a 16 mA pad into 10 pF miss the 4.5 ns output delay by more than a nanosecond.
     - serious
     - The host samples the status pins asynchronously, so they carry a zero external budget against clk, and their registers stand next to their pads.
     - sign-off timing of stat_* in every mode
   * - R9
     - The 9-bit height field wraps. An 8 by 600 symbol would be stored with height 88 and fetched cut short.
     - minor
     - Heights over 511 and widths over SYM_MAX_WIDTH reject the dictionary with stat_error, and a rejected dictionary leaves nothing behind.
     - bench run test=errors (a 600-row symbol)
   * - R10
     - No output pad is rated for the 10 pF board load (2.1 pF for 16 mA, 2.6 pF for 30 mA at the slow corner), and mixing pad types would skew the output window.
     - minor
     - Every output, out_clk included, uses sg13g2_IOPadOut16mA. 10 pF lies inside its tables, and the outside pins are listed as macro pins with that reason.
     - sign-off electrical checks
   * - R11
     - The two-port macros' clock-to-output was understated. They give 7.41 to 7.71 ns at the slow corner.
     - minor
     - The read-path budget uses 7.7 ns.
     - sign-off timing of every DOUT path
   * - R12
     - A register between the out_ready synchronizer and out_valid let five beats follow a fall of out_ready, against four allowed.
     - minor
     - The synchronizer's second stage enables the output register, and up to six beats may follow a fall at the pin.
     - bench run test=fetch_rowover (out_ready dropped at every phase, beats counted)
   * - R13
     - BIST read paths were untimed, because the macro runs on BIST_CLK in BIST and the Liberty times DOUT from CLK.
     - minor
     - CLK and BIST_CLK of each port share one net, and CLK keeps running in MBIST.
     - sign-off timing in mbist mode
   * - R14
     - Chains of the lower arm ended at the notch, 1 to 2 mm from out_data on the east edge.
     - minor
     - Chains of the upper arm end at out_data[3:0] and chains of the lower arm at the stat_* pins.
     - floorplan and scan check (longest flop and pad hops)
   * - S1
     - Flag bit 8 asks to reuse an earlier dictionary's bitmap coding contexts. The chip keeps one set of region states and saves none, so such a dictionary would decode wrongly without an error.
     - serious
     - A dictionary with bit 8 set is rejected with stat_error and skipped by its length. Bit 9 (retain) is ignored, since nothing is kept.
     - bench run test=errors
   * - S2
     - A stalled output register kept out_valid high, so the compositor could take a beat twice or lose one.
     - serious
     - While the synchronized out_ready is low, out_valid is 0 and the next beat waits in a skid buffer. Each rising out_clk edge with out_valid high transfers exactly one beat, and at most six beats follow a fall of out_ready.
     - bench run test=fetch_rowover (out_ready dropped at every phase)
   * - S3
     - An aggregate larger than 256 by 256 passed the size checks and would wrap in the scratch.
     - serious
     - An aggregate (REFAGGNINST over 1) wider or taller than 256 is rejected with stat_error before the first blit.
     - bench run test=errors
   * - S4
     - In shift, clk and in_clk share one waveform. A clk flop that feeds a falling-edge in_clk flop through a lockup latch hands over its data on the same falling edge at which the next flop captures, which is a race.
     - serious
     - Falling-edge in_clk flops go first in their chains, so no rising-edge flop feeds one. Lockup latches stay between rising-edge flops of different clock trees.
     - floorplan and scan check (chain order), scan shift simulation
   * - S5
     - An error response could not be told apart from bitmap data.
     - serious
     - Every response ends with two trailer beats (T1 with code and width, T2 with height and out_last). A failed fetch sends only the trailer, and an MBIST start ends a response at once with code 3.
     - bench runs test=errors and test=mbist
   * - S6
     - A fetch sent right after its dictionary could arrive before the decode ended, and its outcome was open.
     - minor
     - A fetch of a dictionary still being decoded waits until its segment ends, then succeeds (code 0) or reports the rejection (code 4).
     - bench run test=workload (the fetches of the last dictionary follow its last byte while it still decodes)

Found after the reviews
-----------------------

One more fault was found by reading the RTL, after both reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - A RESYNC or MBIST start in the cycle of seg_begin or the one after it left the segment's index entries allocated, because the decoder aborted the store's allocation only once the store had acknowledged it. A later dictionary that fits was then refused as full.
     - serious
     - The decoder also aborts the allocation from the state that waits for the acknowledgement.
     - bench run test=resync (40 RESYNC positions; 2 of them leaked entries before the fix); make formal proves that no abort in either cycle leaks

Closure review of the signed-off chip
-------------------------------------

A reading of the constraints, the sign-off configuration, the flow and the run
records of run 008 found the gaps below. Each is something the sign-off did
not prove, not a failing check.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - The floorplan derived the core side from each synthesis, so an RTL fix or a changed synthesis setting would have moved the outline after RTL freeze.
     - minor
     - The core side is fixed at 2846.34 um in the flow's configuration (die 3451.14 um at release 1.0, 3572.10 um with the bond pads of release 1.1), and the sign-off holds the die area to at most 11,910,400 um2 at 1.0 and 12,760,000 um2 at 1.1.
     - sign-off goal die_area_um2; floorplan check (utilization)
   * - C2
     - scan_en was held by case analysis in every mode, yet it falls before every capture pulse and rises after it. A slow scan_en tree makes flops capture their scan input, and every pattern through them fails on the tester while sign-off passes. Timed on run 008's layout, the rise after capture missed hold by 0.84 ns at the slow corner, at 130 scan-enable pins.
     - serious
     - Shift mode leaves scan_en free, with the tester's window of 1 to 10 ns after a tester clock edge, so its fall is a setup check against the next edge and its rise a hold check against the capture edge, at every corner. The flow repairs it like any other path.
     - sign-off slack in shift mode
   * - C3
     - The constraints set no clock-path transition limit, and no record gave clock slew, skew or insertion delay. Run 008 had tree buffers at up to 0.475 ns at the slow corner, where a buf_16 drove 2.4 to 3.8 mm of wire.
     - minor
     - A 0.3 ns clock-path limit in every mode (derived in the plan); repeaters every millimetre of clock wire, upsizing of tree buffers to 80% of the limit, and an ECO stage that holds routed clock nets to 90%.
     - check-clock-slew at every corner and mode (fails on run 008, passes on run 009)
   * - C4
     - Current density of the grid's via arrays was not judged.
     - minor
     - An own check sums the static analysis's via currents at each array and divides by the cut count, bounding arrays without a via of their own by the wires that feed them.
     - check-via-current
   * - C5
     - Five mutants survived the testbench with no argument (4, 18, 20, 29, 95).
     - minor
     - 20 is caught by a new step of test=errors. 4, 18, 29 and 95 are proved equivalent at the decoder's ports. The proofs of 18 and 29 rest on four facts taken from reading, and their controls fail by induction only (see the formal proofs' notes).
     - bench run test=errors; make formal
   * - C6
     - That the second cycle of F1's window cannot be reached from the pins rested on reading the RTL.
     - minor
     - A proof on the decoder and store shows that no abort in either cycle of the window leaves entries allocated; both cycles are reached in its cover run, and it fails on the decoder before the fix.
     - make formal (F1)
   * - C7
     - Records: run 001 called 62,000 the specification's planned cells, the README's utilization row cited run 003, and the flow's 0.35 ns pessimism against the sign-off had no cause.
     - minor
     - Run 001 gives the size bar as applied (1.5 times the limits' 62,000). Each README row names the run that measured it. The timer gap is traced to the kit Liberty's pin capacitance ranges and the router's extraction (run 008's record), so the flow's margins are real.
     - run records 001 and 008

The integration notes, written in the same closure, found three more points:
the interface numbered the scan-outs against the layout's pairing (corrected
in the interface), the plan described the core ring as stopping at the notch
(it is a full square; corrected), and the die carries no bond pads. The last
stayed open at release 1.0, whose pad cells stood 70 um inside the die edge
with the seal ring outside them. Release 1.1 (run 011) widened the band round
the unchanged core and placed the kit's 70 um bond pad on every pad cell
(integration notes, Die and pads).

Review of the changes after release
-----------------------------------

Release 1.2 prepares the signed-off chip for metal-only changes: spare
clusters, a revision field in the IDCODE, and margin at the supply straps'
via landings (plan, Spare cells and Current density). Reading that plan
against the flow and the checks found the points below before the layout was
rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - Spare flops with their clock pins tied are unclocked registers. With 45 clusters of two flops, the placement checks' check_setup reports 90 unclocked register pins, which they treat as a failure, so CI stops, and the sign-off's constrained check fails the same way.
     - serious
     - The spare flops hang on leaves of the clk tree with D tied low, so a later change adds no clock sink.
     - CI's placement checks, the early sign-off, and the sign-off's constrained and clocks checks with the spares in (run 012)
   * - E2
     - A spare flop taken by a metal-only change breaks full scan or chain balance. Two plain flops of one cluster used as state bits are unscanned, and stitched in afterwards they make one chain 948 or 949 long against 946, so the floorplan check's spread of one fails.
     - serious
     - The spares are scan flops with the clk domain's reset, stitched into the nearest chain when the layout is built, with the chains within one flop of each other. A change rewires only D and the loads on Q.
     - check-floorplan's chain targets, the spare check (every spare flop in a chain) and the routed netlist's scan shift (run 012)
   * - E3
     - The 90% via figure of release 1.1 is an artifact, and more cuts cannot lower it. The west VDD strap's landing on its ring line is split by the core strap's via into a 3.78 um sliver (one row of 5 cuts) and a 21.02 um piece (50 cuts). The IR analysis gives the sliver no current, so the check bounds it with the strap's whole 45 mA (9 mA a cut), while the landing's 55 cuts carry about 0.82 mA each, 8% of the limit.
     - serious
     - No via piece has fewer than two rows, so each landing is one array with a current from the IR analysis. The check keeps its bound for arrays without one and counts them, and every grid element stays at or below half the rated limit, derived from Black's equation with the stated activation energy and exponent.
     - check-via-current on run 012, and its test, which fails on a copy of the layout with a landing cut to a one-row sliver
   * - E4
     - A version change touches many files. Version 2 stops the netlist MBIST bench (it stops unless the IDCODE reads 0x15DD0001) and the TAP unit bench, and two places of the integration notes need editing. Every later metal-only version would need the same edits.
     - minor
     - The expected IDCODE is written once, in the package, and every bench reads it from there.
     - the chip bench, the TAP unit bench and the netlist MBIST bench at version 2 (run 012)
   * - E5
     - Kept cells are not kept. Synthesis drops an instantiated cell that drives nothing, so each bit's unused tie disappears, and tie fan-out repair replaces every tie that is not dont_touch with a new tie beside its load, which would give each spare pin its own unfixed tie.
     - minor
     - The revision ties carry a keep attribute in the RTL, and the revision ties and the clusters' gates and ties are dont_touch before tie fan-out repair.
     - the spare check on the final layout: every cluster complete, every revision pair present, and the version read from the metal (run 012)

Review of the metal-only change
-------------------------------

Release 1.3 adds CLEAR_FULL by a metal-only change on release 1.2 (the plan,
RTL freeze, and ``eco/README.rst``). A reading of the plan for it, before
the change was made, found five points:

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - The wrong stat_full register. The register named after the pin (u_core.stat_full, at the south pad) only copies the parser's flag (u_core.u_parser.stat_full). Clearing it drops the pin for one cycle and the flag sets it again at the next edge, and equiv fails on the flag. Clusters chosen near the pin register lie a millimetre or more from the CONFIG decode, on Metal2 to Metal4 driven by size-1 spare gates.
     - serious
     - The change list edits the hold term of u_core.u_parser.stat_full. clear_full is built in the cluster nearest the CONFIG decode (x2y4, 39 um), the last gate in the cluster nearest the flag (x3y4, 73 um), and the 301 um leg between them is driven by x2y4's BUF_8.
     - the sign-off's equiv and rtl against the resynthesized RTL, and the timing of the new paths at slow and fast (run 013)
   * - M2
     - The clear takes priority over a same-cycle refusal. A gate on the flag's next-state net (D AND NOT clear_full) clears the flag when dec_done, dec_outstanding and dec_full meet a CONFIG value byte with bit 3, against the rule that the set wins. The chip bench cannot aim at that cycle, so such a netlist would pass the bench, equiv and rtl alike.
     - serious
     - The clear goes on the hold term (the flag's own Q into its cone becomes Q AND NOT clear_full), so the set keeps priority, in the RTL and in the change list alike.
     - the parser unit bench's CLEAR_FULL cases, which fail on a copy of the RTL with the clear first (tests/unit/front), and the sign-off's equiv (run 013)
   * - M3
     - dont_touch stops the first edit. The spare gates, their ties, the tie nets and the revision ties carry dont_touch from the placement stage, and connecting or disconnecting a pin of such an instance or net stops the stage at its first edit.
     - serious
     - The stage lifts dont_touch only on the change list's instances and nets, edits, and sets it back, with no repair in between. No cell is added or deleted; a tie left without loads stays.
     - the ECO stage's log (dont_touch lifted on 5 of 6 instances and 3 of 8 nets), the spare check and [frozen] base_layers (run 013)
   * - M4
     - Incremental routing moves held masks. Global and detailed routing on the routed database also move neighbouring nets and clock trunks, destroying a touched net's wires removes its Via4 and Metal5 shapes, and lowering the top layer on a routed database stops at old guides.
     - serious
     - The stage routes in a scratch session from the pruned DEF, with every untouched net and the kept wiring of each touched net as fixed special wiring, routes only the new connections with Metal4 on top, and splices them into the layout. It lists the touched nets with shapes on held masks first (_09709_ and net7570, on Metal5, whose wiring there is kept).
     - [frozen] layers and clock_tree, and the GDS comparison of the release 1.3 GDS with the rebuilt release 1.2 GDS (run 013)
   * - M5
     - The GDS comparison has no tie to the released masks. The base is accepted on its DEF hash and the 1.3 GDS compared with a rebuilt 1.2 GDS, so a change in the merge, seal ring, fill or the kit's cell GDS since release would sit in both and read as identical. The handed-off GDS's hash cannot be matched by a rebuild, because its writer put the write time into the file, and only a prefix of run 012's DEF hash was recorded.
     - minor
     - The base is tied to the release by its final DEF and the release commit's own scripts, and the records say so. From release 1.3 the GDS is written without a time stamp, and the hand-off manifest records the full hashes of the final DEF and GDS, so that the next change can prove its base byte for byte.
     - the base build against run 012's DEF hash, the GDS comparison and the hand-off manifest (run 013)

Review of the power recovery
----------------------------

Release 2.0 is a full-layer build of the same chip that draws less power (the
plan, "Release 2.0: power recovery"). A reading of the plan, the RTL of release
1.3, its constraints, bench and run records, before the change was made, found
eight points:

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Item
     - Finding
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - The blitter is also the symbol packer. In a dictionary with REFAGG = 0 the blit state stays idle, so a blitter stopped outside aggregates misses sink_start and every pixel, while the store still sees the packer idle from frozen registers: no symbol word is written, and every fetch returns old bank contents.
     - serious
     - The blitter's idle gate opens while its blit or its packer has work (state, symbol_active, bit_position, write_valid, write_issued, step_valid, the scratch flags), and its enable holds every input that changes its state, sink_start and every pixel among them.
     - the blitter's wake bench (tests/unit/store_wake), which fails on a copy without sink_start in the enable; chip bench test=generic and test=workload on the RTL and the routed netlist (run 017)
   * - P2
     - MBIST runs with four SRAMs unclocked. The context and integer-state wrappers sit in the decoder, which the MBIST quiesce sends idle, so an idle-unit gate would stop them for the whole March while the sequencer counts its cycles and reports done.
     - serious
     - No SRAM wrapper register and no macro CLK or BIST_CLK sits under an idle-unit gate: the decoder's gate leaves its four wrappers on clk.
     - MBIST with a stuck cell in each of the twelve SRAM models in turn, each seen in its own fail bit, on the RTL and the routed netlist (make mbist-faults-rtl, make mbist-faults); the clock-gating structure check on the synthesized and routed netlists, seen to fail on a netlist with the wrappers behind the decoder's gate (run 017)
   * - P3
     - The output register would freeze after the last beat. The edge that takes a response's last beat empties the queue, so a port stopped between fetches keeps out_valid and out_last at 1 and the compositor takes the last beat again every out_clk cycle.
     - serious
     - The output port's beat and skid registers and its synchronizer stay on the free-running clock; the fetch unit gets register-group gates only.
     - the clock-gating structure check; chip bench test=workload (random out_ready) and test=fetch_rowover on the RTL and the routed netlist (run 017)
   * - P4
     - The decoder would stop with reads in flight. After RESYNC, a refusal or an MBIST quiesce during a reference load, up to three granted reads return three cycles after their grant; a decoder stopped at dec_busy = 0 keeps its in-flight count and never finishes the next dictionary.
     - serious
     - The decoder stops only when no read is in flight or returning, no stage is valid, no pulse is pending and no sweep runs, and its enable holds every input that changes its state. The store returns every word read it has granted, through a stop too, so the row buffer's count of reads in flight always drains.
     - the decoder bench (tests/unit/decoder) on the gated decoder beside an open-gate copy: an abort and a quiesce in every one of the first 400 cycles of a refinement (its reference load and first symbol), an abort in each of the first 400 of an aggregate, and a refusal of the segment and of each allocation, each followed by a whole decode, and a copy that stops with reads in flight, which fails; the abort bench (tests/unit/abort) with the kit's gate model, an abort, a quiesce or a refusal in every cycle of whole dictionaries, and its copy whose idle gate drops the read terms, which fails 6 of 12 runs; the streams bench (tests/unit/streams) with the real store, a refinement and a generic dictionary abandoned by RESYNC after every byte of their data and a refinement abandoned by MBIST in each of 400 cycles, each followed by a dictionary that must decode and answer its fetch, which hung on run 017's store; chip bench test=resync and test=errors (run 020)
   * - P5
     - The energy window would be set by the design. The decode load's window runs between beats taken while stat_busy is high, so both ends move with the rebuild's timing.
     - serious
     - The target is core energy over the whole workload run, from the release of rst_n to the end of the run; average power and clk cycles are reported beside it. The IR load keeps its window.
     - make power-energy on release 1.3 (run 014) and release 2.0 (run 017) with the same window rule
   * - P6
     - The gate's enable is checked at the gate's own clock pin, which leads its registers by the gate's delay, and the kit's gate comes in one size.
     - minor
     - The sign-off times every enable at the gate's clock pin; the tree builder drives large groups through buffers below the gate.
     - sign-off timing in every mode and corner, and the own clock slew check (run 017)
   * - P7
     - The outputs do not hold between beats: the released port loads out_data with 0 when no beat is offered.
     - minor
     - The output port behaves as released, so the pads' power is no lever.
     - the locked chip bench (run 017)
   * - P8
     - The context-state sweep would be deferred. sdd_ctx_state runs a 512-cycle clearing sweep after reset, after a quiesce and after every fifteenth segment; a decoder stopped there would move each sweep into the next dictionary.
     - minor
     - A running sweep counts as busy in the decoder's idle flags.
     - the chip bench's cycle figures and the energy run's clk cycles against release 1.3's (runs 014 and 015)

Results
-------

Every bench run named above passes on the RTL of the commit that declares
the testbench passing (see the README's target table), including the runs
with a random start state. The scan check's chain order (S4) is checked by
the floorplan and scan check on every placed design. R8, R10, R11 and R13
rest on the sign-off's timing and electrical checks of the routed chip,
which pass in runs 009 and 010. The closure findings C1 to C7 are closed by
the checks named in their rows, all of which pass in runs 009 and 010
(make formal at the commit after run 010 for mutants 18 and 29).
