008: full sign-off of the filled chip
=====================================

The chip of commit 3c58eef, built from synthesis in a clean build folder:
the scan stitcher's fix for the synchronizer ahead of a lockup latch, the
corner-aware finish and ECO stages, the pad straps and our own fill. The
sign-off command ran in full with the kit's extra DRC rules and --record,
through ``make -k signoff``, which then ran our own checks.

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (record wrote its 22 figures to
runs/signoff.csv). The printed summary is in 008-full-signoff.txt. Every
own check of ``make signoff`` passed as well.

The flow's own figures on the final database::

    eco: worst setup 0.000 ns at the slow corner, worst hold 0.070 ns at the fast corner
    eco: nothing to repair
    final: func_slow setup asynchronous 3.67 clk 0.07 in_clk 0.00 out_clk 0.07 tck 31.38
    final: func_fast hold asynchronous 0.25 clk 0.09 in_clk 0.11 out_clk 0.07 tck 0.10
    final: 1866 hold cells, 21495 um2 of 941634 um2 cell area (2.28%)

The stitcher moved one flop, the in_clk reset synchronizer's first stage,
one place up its chain::

    scan: u_core.u_rst_in.meta$_DFF_PN0_ moved one place up its chain
    scan: 7574 flops in 8 chains, 4 lockup latches, longest hop 400 um

==============================  ==============================================
Check                           Run 008
==============================  ==============================================
slack                           78 of 78; worst hold +0.088 ns (out_data[10])
electrical                      37 of 37
crossings                       17 of 17 (16 of 17 on the layout of run 007)
grid, IR (MBIST load)           11 of 11; 1.02% on VDD, 1.12% on VSS
power (MBIST load)              122.8 mW, 78.1 of it in the SRAMs
routing, antenna                0 router markers, 0 antenna faults
drc                             863 rules with density and extra rules, 0
                                markers (100 minutes)
lvs                             296,198 instances, 58,639 nets, 44 ports
gatesim, equiv, rtl             pass
bench, coverage, mutants        17 of 17, 3 of 3, 2 of 2 (survivors as in 007)
check-floorplan                 utilization 53.69%, chains 947 and 946,
                                longest hop 400 um
check-tm2-gds, check-hold       pass; hold buffers 2.28% of cell area
check-feeds                     24 feed points agree
scan-sim, routed netlist        8 chains, every bit through
mbist-sim, routed netlist       20,493 cycles, no failing SRAM
xcheck-netlist                  no control output unknown after reset
==============================  ==============================================

make power-other then measured the other load, decode with streaming fetch,
on the same layout: 66.0 mW, and 0.67% on VDD and 0.71% on VSS.

The fill (scripts/fill.py, 76 s) brought every density rule to zero markers,
against seven failing rules in run 005.

Current density is not judged by the sign-off. The static analysis's largest
segment currents at the MBIST load, against the technology LEF's DC limits
taken at the narrowest grid wire of each layer, all pass: 22.96 mA on
TopMetal1 (4.8 um straps, 4.8 mA/um against 15), 32.5 mA on TopMetal2 (6.8
mA/um against 16), 0.61 mA on Metal5 (2 um straps, 0.3 mA/um against 2),
0.63 mA on the SRAMs' 2.81 um Metal4 supply pins, and 0.071 mA on the 0.44 um
Metal1 rails (0.16 mA/um against 1). Vias are left unjudged: the largest
Via4 current, 0.56 mA, runs through a 24-cut array over an SRAM, and every
other Via4 carries less, which keeps each cut under its 0.4 mA if the
analysis gives one current for each array. We did not find out whether it
does.

The flow's timer against the sign-off's
---------------------------------------

Run 006 found the flow's timer about 0.35 ns more pessimistic than the
sign-off at the slow corner. On this layout the gap is 0.29 ns. On the worst
blitter path (``column_high[1]`` to ``scratch_mask[7]``, func, slow corner)
the flow reads +0.066 ns and the sign-off +0.351 ns, and the next five
blitter paths differ by 0.25 to 0.31 ns. Given the same inputs the two
timers agree within 0.001 ns, with eight scenes or one, so the gap lies in
two inputs:

* The flow reads the kit's standard-cell Liberty, whose input pins carry
  capacitance ranges of about 10% either side of nominal, and the timer takes
  the upper bound for setup (152.6 against 138.3 fF of load pins on this
  path). The sign-off reads the flow platform's copy, in which each range is
  the nominal value. With the ranges removed from a scratch copy of the kit's
  file, the flow's timer gives the sign-off's slack to 0.0001 ns.
* The router's extraction gives 2.2% more capacitance over the design than
  the sign-off's, on the same rules and cut resistances (about 0.2 fF a net,
  9% on nets under 5 fF), and resistance agrees within 0.5%. We did not find
  where in the extractor this comes from.

=======================================  ============  ========
Worst blitter path, func, slow corner    Setup slack   Change
=======================================  ============  ========
flow (kit Liberty, its own extraction)   +0.066 ns
the sign-off's parasitics                +0.190 ns     +0.124
kit Liberty without capacitance ranges   +0.351 ns     +0.161
sign-off (platform Liberty)              +0.351 ns     0.000
=======================================  ============  ========

The SRAM and pad views are the same files in both, derates scale the gap
(0.256 ns with them off) but do not cause it, and clock latency with its
pessimism removal differs by 0.02 ns. Hold at the fast corner reads 0.003 to
0.019 ns lower in the flow, from the lower bound of the same ranges. The
flow's margins are therefore real: it repairs against the more pessimistic
reading, and the sign-off's extra 0.29 ns is margin beyond need, not a
margin that the flow depends on. Only func mode was compared path by path.
