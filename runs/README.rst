Runs
====

One row for each run of the flow that decided something. The record of each
run (its failing paths or report lines, the diagnosis, the fix that followed
and the figures before and after) is the .rst file named in the first column.
Timing is func mode at the slow corner (1.08 V, 125 C) with 5% OCV and the
specification's uncertainty, unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - 5cf3b5a
     - synthesis
     - -1.89 (estimate, 384)
     - -208.7 (estimate)
     - n/a
     - n/a
     - n/a
     - 45,621
     - 718,617
   * - `002 <002-first-placement.rst>`_
     - a11c912
     - placement
     - +0.55
     - 0
     - n/a
     - not routed
     - n/a
     - 55,866
     - n/a
   * - `003 <003-placement-ci.rst>`_
     - 1c102c0
     - placement, all CI checks
     - -0.31 (out_clk, ideal clocks); clk +0.37
     - -1.29
     - n/a
     - 6,348 (run before)
     - n/a
     - 53,017 instances
     - n/a
   * - `004 <004-first-route.rst>`_
     - c543e8b
     - routed, filled GDS
     - +0.11 (out_clk); clk +0.86
     - 0
     - +0.09 (fast)
     - 0
     - 10,766 Via4 markers (grid)
     - n/a
     - 942,499
   * - `005 <005-first-signoff.rst>`_
     - dec7447
     - full sign-off
     - 0.00 (lockup latch); all 78 slack items pass
     - 0
     - +0.091
     - 0
     - density only (7 rules)
     - 44,765 synthesized
     - 942,210
   * - `006 <006-corner-mismatch.rst>`_
     - 3b157f7 (finish stage of 1423e52 without the corners)
     - routed, sign-off slack and electrical
     - -0.129 (sign-off); +0.29 in the flow
     - -0.129 in each of func, capture, mbist
     - +0.069
     - 0
     - not run
     - 44,801 (synthesis log)
     - 943,180
   * - `007 <007-corners.rst>`_
     - 3c3af91
     - routed, filled GDS (metal fill only); slack, electrical, grid, power, IR, bench, routed-netlist simulations
     - 0.00 (lockup latch); clk and output paths pass, all 78 slack items
     - 0
     - +0.089
     - 0
     - not run
     - 44,801 (synthesis log)
     - 943,662
   * - `008 <008-full-signoff.rst>`_
     - 3c58eef
     - full sign-off with the kit's extra rules, own checks
     - 0.00 (lockup latch); all 78 slack items pass
     - 0
     - +0.088
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,765 synthesized
     - 941,634
   * - `009 <009-clean-signoff.rst>`_
     - 6863fb5 (release run at 8d9041b)
     - full sign-off with the kit's extra rules, own checks, hand-off, release run
     - 0.00 (lockup latch); all 78 slack items pass, scan_en timed in shift
     - 0
     - +0.092
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,765 synthesized
     - 937,653
   * - `010 <010-lock-signoff.rst>`_
     - 42ec8c7
     - clean-build full sign-off with the lock judged, own checks, hand-off, release run
     - 0.00 (lockup latch); all 78 slack items pass, as run 009 (same DEF)
     - 0
     - +0.092
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,765 synthesized
     - 937,653
   * - `011 <011-bondable-die.rst>`_
     - 90165ad
     - bondable die (bond pads, 3572.10 um), clean-build full sign-off, own checks, hand-off, release run
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.045
     - 0
     - +0.104
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,765 synthesized
     - 943,415
   * - `012 <012-spare-cells.rst>`_
     - 1fe04c7
     - spare cells, revision field and strap margin (release 1.2), clean-build full sign-off, own checks, hand-off, release run
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.167
     - 0
     - +0.104
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,639 synthesized, 1,185 spare cells
     - 955,378
   * - `013 <013-metal-eco.rst>`_
     - 4f48865
     - CLEAR_FULL by a metal-only change on release 1.2 (release 1.3): base rebuilt from its commit, ECO stage, clean-build full sign-off with [frozen], own checks, hand-off, release run
     - 0.00 (lockup latch); all 78 slack items as in run 012, new paths +3.21
     - 0
     - +0.104; new paths +0.50
     - 0
     - 0 (863 rules with extra rules and density)
     - 44,645 synthesized (layout of 1.2's 44,639), 1,185 spare cells, 3 taken
     - 955,378
   * - `014 <014-power-baseline.rst>`_
     - 972bb9f (RTL and bench), run 013's layout
     - power by unit and kind of release 1.3 at the MBIST, decode and energy loads; core energy 152.07 uJ over the whole workload run
     - not run (run 013's layout)
     - not run
     - not run
     - n/a
     - not run
     - run 013's layout
     - 955,378 (run 013)
   * - `015 <015-power-trial.rst>`_
     - 2a8f434 (RTL of 1747fbf)
     - first full-layer build of the gated RTL: slack and electrical only, energy load; core energy 71.37 uJ (0.469 of run 014)
     - -1.84 (shift, scan_en to the TAP's new gate); last repair -0.04 (out_clk)
     - not read
     - +0.025
     - 0
     - not run
     - 302,380 instances
     - 1,026,838
   * - `016 <016-power-recovery.rst>`_
     - 3f8938a
     - release 2.0 full-layer build from a fresh clone: clean-build sign-off (SIGNOFF FAIL on the rtl check alone), own checks, energy and decode loads, hand-off; core energy 72.15 uJ (0.474 of run 014)
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.053
     - 0
     - +0.097
     - 0
     - 0 (extra rules and density)
     - 48,982 synthesized, 1,185 spare cells
     - 1,015,255
   * - `017 <017-release20.rst>`_
     - 4b506a4 (layout), 402785c (sign-off)
     - release 2.0 full-layer build from a fresh clone with the input FIFO's entries as registers: clean-build sign-off SIGNOFF PASS (29 checks), own checks, energy and decode loads, hand-off with check-handoff passing; core energy 72.15 uJ (0.474 of run 014)
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.053
     - 0
     - +0.095
     - 0
     - 0 (extra rules and density)
     - 48,982 synthesized, 1,185 spare cells
     - 1,015,255
   * - `018 <018-release20-mends.rst>`_
     - 85a182c (RTL of b2b2e75)
     - the mended RTL's full-layer build from a fresh clone, four builds (output port hold cells, open nets after a repair taken back, status registers' clock); clean-build sign-off SIGNOFF FAIL on clocks (port skew of stat_fetch 0.70 ns) and mutants (25 of 30); own checks but clock slew pass; core energy 72.79 uJ (0.479 of run 014)
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.068
     - 0
     - +0.011
     - 0
     - 0 (extra rules and density)
     - 50,153 synthesized, 1,185 spare cells
     - 1,032,107
   * - `019 <019-release20-clock-taps.rst>`_
     - deb33e3 (RTL of b2b2e75)
     - the mended RTL's full-layer build from a fresh clone, the clock tree's taps at most two a net and the status registers aimed 0.15 ns ahead: clean-build sign-off SIGNOFF PASS (29 checks, mutants 27 of 30), own checks pass (clock slew 0.289 ns), a second clone gave the same DEF and GDS; core energy 72.89 uJ (0.479 of run 014); release run of fa777a9 SIGNOFF FAIL on mutants alone (25 of 30 by the locked chip bench)
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.068
     - 0
     - +0.026
     - 0
     - 0 (extra rules and density)
     - 50,153 synthesized, 1,185 spare cells
     - 1,037,732
   * - `020 <020-release20-mbist-request.rst>`_
     - 2f7356b (layout), 1afd57e (sign-off)
     - the RTL with rst_n clearing the MBIST request and the chip bench's two new checks, full-layer build from two fresh clones (same DEF and GDS): a first sign-off failed crossings (the request's new reset unlisted), listed; clean-build sign-off SIGNOFF PASS (29 checks, mutants 28 of 30 by the chip bench alone), own checks pass (clock slew 0.237 ns); core energy 73.29 uJ (0.482 of run 014); release run of 93d4a96 SIGNOFF PASS (30 checks, record 24 of 24, mutants 27 of 30 by the locked chip bench)
     - 0.00 (lockup latch); all 78 slack items pass, output port +0.064
     - 0
     - +0.059
     - 0
     - 0 (extra rules and density)
     - 50,230 synthesized, 1,185 spare cells
     - 1,023,786
