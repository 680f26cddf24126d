Thrush-SDD integration notes
============================

Thrush-SDD is a single IHP SG13G2 die, 3572.10 um square, with 68 bond pads
on a ring of pad cells: 44 signal pads, six each of VDD and VSS for the 1.2 V core, and six each
of IOVDD and IOVSS for the pad ring. The core is an L with an empty notch at
its southeast corner. This page is for the team that packages and boards the
die and for the test floor. What the pins do is specified in "Thrush-SDD
interface". Here we give where they are, how they are timed at the board, how
the chip is brought up and tested, what it draws, and what the hand-off views
are good for.

Every figure names the run that produced it. Release 1.3 is release 1.2's
die with new Metal1 to Metal4 and Via1 to Via3 masks (below, "Release 1.3").
Its figures come from run 013 where a row says so; all others come from run
012 (commit 1fe04c7), the layout of release 1.2, and hold for 1.3 as well,
since the base layers and every mask above Metal4 are unchanged. Release 1.1 was the layout of run 011 (commit 90165ad), the same die
without spare cells (runs/011-bondable-die.rst), and release 1.0 the layout
of run 010 (commit 42ec8c7), in a die of 3451.14 um with no bond pads
(runs/009-clean-signoff.rst).
The tables keep one row per figure so that a later run replaces rows, not
prose.


Die and pads
------------

The die is 3572.10 um square (12.76 mm2), with its origin at its southwest
corner, seen from above. The seal ring occupies the band from 25.0 to 36.4 um
inside the die edge. Each pad cell (80 by 180 um) has one bond pad of the
kit's flow platform (bondpad_70x70) between it and the seal ring, so from the
die edge inwards there are the seal ring, at least 23.6 um of free band, the
70 um bond pad, the pad cell, and 52.88 um of ring band to the core at
362.88 um. Corner cells (180 um) and I/O fillers close the ring and carry no
bond pad. Inputs use ``sg13g2_IOPadIn``, and every output, ``out_clk`` and
``tdo`` included, uses ``sg13g2_IOPadOut16mA``. No pad is bidirectional.

======================================  ============================================
Item                                    Value
======================================  ============================================
Bond pads                               68, one on every pad cell, 70 by 70 um
Passivation opening                     65.725 by 65.725 um, 2.135 um inside the
                                        bond pad on the outer and left sides
Bond pad centre to the die edge         95.0 um (west, south), 95.1 um (north,
                                        east, where the pad row sits on the I/O
                                        site grid)
Opening to the seal ring                25.7 um (25.8 um north and east)
Closest bond pads                       100 um centre to centre (north side),
                                        114 um on the east side, 134 um on the
                                        west and 167 um on the south; 34.3 um
                                        between openings
======================================  ============================================

Each bond pad abuts its pad cell's outer edge, centred on the cell's bond pin
(a strip 70 um long and 3 um deep on every metal from Metal2 to TopMetal2),
and joins it on every metal. Its own pin is on the pad's net. The signal ports
of the layout stay on the Metal5 shape of the bond pin, so no signal net is
above Metal5 in the database; the abstract LEF gives each pin its bond pad on
TopMetal2 as well.

The kit's bond pad against the kit's I/O cell does not meet three of the kit's
recommended pad rules ("SG13G2 Layout Rules", section 6.9). These are listed
here rather than passed silently. The sign-off takes both cells as black
boxes and does not count them. ``make check-bond-pads`` measures them on the
flat GDS:

==========  ================================  ==========  ======================================
Rule        Recommended                       Measured    Reason
==========  ================================  ==========  ======================================
Pad.d1R     opening to Activ at least         8.1 um      the I/O cell's own Activ starts 6 um
            11.2 um                                       inside its outer edge, and the opening
                                                          starts 2.1 um outside it
Pad.fR      7 um of exit metal between the    0 um        the bond pad abuts the cell's bond
            pad and the cell                              pin; a 7 um exit strip on every side
                                                          would need 7 um more of band, which
                                                          the die-area limit does not leave
Pad.kR      no TopVia2 under the opening      144 cuts    the kit's bond pad carries its own
                                              a pad       TopVia2 array under the opening
==========  ================================  ==========  ======================================

The sign-off's DRC notes these exits as 919 Pad.fR markers inside the black
boxes (runs 011 and 012; the marker database of run 011 was read), not as
68 pads times six layers (408). Each pad's exit metal is the cell's 3 um pin strip, and the
rule draws the missing 4 um of the 7 um band as one rectangle along the 70 um
edge on each of Metal3 to TopMetal1 (272 markers). On Metal2, and on TopMetal2
of the VDD pads, the kit's I/O cells have metal fingers running inward across
that band, which split it into several pieces, each a marker of its own: 24 a
pad on the core and I/O VDD pads, 6 on the 16 mA outputs, 4 on the VSS pads
and 3 on the inputs on Metal2 (543 in all), and 4 on each core and I/O VDD pad and one on
every other pad on TopMetal2 (104). The count is set by the pad types alone,
and it is the same single finding that the table lists.

The layout meets Pad.d (7.5 um) and Pad.dR (25 um) from the opening to the
seal ring, and Pad.bR (8.4 um between pads). Bonding should follow the pad
list and the bonding diagram below.

.. figure:: bonding_diagram.png

   Bond pads seen from above, drawn by scripts/bond_diagram.py from the final
   DEF. The numbers are those of the pad list.

The pad list follows. It is generated from the final layout by
scripts/pad_table.py and kept in doc/pad_table.rst::

    make pad-docs RUN=NNN

.. include:: pad_table.rst

The supply pads face the notch on the south and east sides and fill the
upper half of the west side and the stretches of the north side on either
side of ``clk`` and ``rst_n``. The I/O supply has no wires of its own outside
the pad ring: its pads join the ring's abutting rails.


Timing at the board
-------------------

The board drives every input through the equivalent of ``sg13g2_buf_4`` and
loads every output with 10 pF. The 16 mA output pad is rated for 2.1 pF at the
slow corner, so 10 pF lies outside its rating but inside its delay tables,
and the timing below is read from those tables. The budgets are those of the
functional constraints (constraints/functional.sdc and common.sdc), and the
slacks are the sign-off's flat timing with extracted parasitics, 5% OCV,
0.3 ns setup and 0.05 ns hold uncertainty. Setup is worst at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C).

===========================  ===========  ===================================  ===========  ==========  ===
Pins                         Clock        Budget at the board                  Setup slack  Hold slack  Run
===========================  ===========  ===================================  ===========  ==========  ===
``in_data[7:0]``,            ``in_clk``   launched 1.0 to 4.5 ns after each    2.073 ns     1.193 ns    012
``in_valid``                              rising and falling edge              (slow)       (slow)
``in_ready``                 ``in_clk``   valid 4.5 ns before the next rising  6.585 ns     1.741 ns    012
                                          edge, held 1.0 ns after it
``out_data[15:0]``,          ``out_clk``  lag ``out_clk`` by 1.0 to 5.5 ns at  0.167 ns     0.120 ns    012
``out_valid``, ``out_last``               the pins, 10 pF each
``stat_*``                   ``clk``      zero external budget, sampled        0.781 ns     2.801 ns    012
                                          asynchronously
``tdi``, ``tms``             ``tck``      launched 1.0 to 10.0 ns after the    87.898 ns    passes      012
                                          rising ``tck`` edge
``tdo``                      ``tck``      launched on the falling edge, valid  32.200 ns    51.369 ns   012
                                          10 ns before the next rising edge
``rst_n``, ``trst_n``,       none         reach their synchronizers within     5.922 ns     no check    012
``out_ready``                             10 ns of the pin
===========================  ===========  ===================================  ===========  ==========  ===

The input port's figures are those of its own registers in ``in_clk``
(``rise_data`` and ``fall_data``). In terms of the port's window, the setup
slack means that the chip needs each byte from 2.43 ns before its capturing
edge (4.5 ns of budget less 2.073 ns of slack), and the hold slack that it
needs no time after that edge (1.193 ns of slack at the slow corner and 1.056
ns at the fast one, both more than the 1.0 ns launch delay). The scan-in
paths from ``in_data`` to the chains' first flops, which the functional
constraints bound by 10 ns from the pin, pass with 0.361 ns: the first flop
of chain 6 lies 3.35 mm of wire from the ``in_data[6]`` pad. The
host's own window, 1.0 to 4.5 ns
after the previous edge, leaves the rest to the board's skew between
``in_clk`` and the data. The sign-off judges hold of ``tdi`` and ``tms`` with
every other endpoint and passes, but its per-endpoint table does not list
their figure, because the worst hold path of those registers starts
elsewhere.

Note that the output port has the least margin: 0.167 ns of setup slack at
the slow corner and 0.120 ns of hold at the fast corner, with the 10 pF load
and a compositor that samples at the next rising ``out_clk`` edge. Board skew
between ``out_clk`` and the data lines comes out of these margins.

The status pins change on ``clk`` and carry no external budget, so the host
must sample them asynchronously (through its own synchronizer).

The timing report of the hand-off (``timing.txt``) lists the slack at each
port group in every mode and corner.


Clocks and resets
-----------------

==========  ==================  =========  ============================================
Clock       Source              Frequency  Use
==========  ==================  =========  ============================================
``clk``     board oscillator,   100 MHz    core, output port, MBIST; forwarded as
            north pad                      ``out_clk`` with the same polarity
``in_clk``  host, west pad      50 MHz     input port, both edges
``tck``     tester or host      10 MHz     TAP
==========  ==================  =========  ============================================

The three clocks are mutually asynchronous and may start in any order. In
scan shift the tester drives ``clk`` and ``in_clk`` from one 25 MHz waveform.

==========  =======  ==============================================================
Reset       Low for  Clears
==========  =======  ==============================================================
``rst_n``   100 ns   the ``clk`` and ``in_clk`` domains, the MBIST status and request
``trst_n``  100 ns   the TAP and the MBIST request
==========  =======  ==============================================================

Both resets are asserted asynchronously, with or without clocks, and each is
released through a two-flop synchronizer, at the second rising edge of its
clock after the pin rises. In test mode (``test_mode`` = 1) the synchronizers
are bypassed and ``rst_n`` reaches every flop's reset directly, so it must be
held high in scan shift.

A board brings the chip up in this order:

1. Hold ``rst_n`` and ``trst_n`` low, ``test_mode`` and ``scan_en`` low,
   ``in_valid`` low and ``tms`` high, and start the three clocks.
2. After at least 100 ns, release ``trst_n`` and keep ``tms`` high through the
   first two rising ``tck`` edges. The TAP is then in Test-Logic-Reset with
   IDCODE selected. A TAP reset through five ``tck`` edges with ``tms`` high
   does the same.
3. Release ``rst_n``. ``in_ready`` rises within four ``in_clk`` cycles.
4. Optionally read IDCODE (0x45DD0001, version 4) and run MBIST from the TAP (below).
   MBIST leaves the chip as after a reset, with an empty store. Read its
   status before any later ``rst_n``, which clears it.
5. Functional start: the host sends packets once ``in_ready`` is high.

IDCODE bits 31:28 hold the chip's version, and bits 27:0 (0x5DD0001) name the
part. Release 2.0 reads version 4, release 1.3 version 3 (0x35DD0001), release
1.2 version 2 (0x25DD0001), and releases 1.0 and 1.1 read 1 (0x15DD0001).
The version is wired in metal, from a tie-high and a tie-low cell side by side
for each bit, so a later metal-only revision reads a new version without new
base layers. A tester should
identify the part by bits 27:0 and take the version from bits 31:28
("Thrush-SDD interface", section TAP).


Test
----

Scan
~~~~

All scannable flops and the 158 spare flops are in eight chains,
stitched by placement. The flops of the TAP are not scanned. Scan-in and
scan-out share functional pads.

=====  ===============  ===============  ======  ===
Chain  Scan-in          Scan-out         Length  Run
=====  ===============  ===============  ======  ===
0      ``in_data[0]``   ``stat_busy``    1016    020
1      ``in_data[1]``   ``stat_fetch``   1015    020
2      ``in_data[2]``   ``stat_error``   1015    020
3      ``in_data[3]``   ``stat_full``    1015    020
4      ``in_data[4]``   ``out_data[0]``  1015    020
5      ``in_data[5]``   ``out_data[1]``  1015    020
6      ``in_data[6]``   ``out_data[2]``  1015    020
7      ``in_data[7]``   ``out_data[3]``  1015    020
=====  ===============  ===============  ======  ===

Lengths are shift cycles, as measured on the routed netlist (make
routed-sims).

Set-up for a scan session, with the clocks stopped: ``test_mode`` = 1,
``tck`` = 0, ``trst_n`` = 0 (the TAP is not scanned and stays in reset),
``tms`` = 1, ``rst_n`` = 1, ``in_valid`` = 0 and ``out_ready`` = 0.
``test_mode`` changes only between test sessions, with the clocks stopped.

Shift runs at 25 MHz with ``scan_en`` = 1, ``clk`` and ``in_clk`` driven by one
waveform. The tester drives scan-in data 1 to 10 ns after a rising edge, and
the scan-outs are valid from 10 ns before the next rising edge until 1 ns
after it (the shift constraints' budgets). Four lockup latches sit where a chain crosses
between the ``clk`` and ``in_clk`` trees, so both trees must see the same
waveform.

The tester changes ``scan_en`` between 1 ns and 10 ns after a rising tester
clock edge. The capture pulse comes no earlier than the next tester clock
edge, and ``scan_en`` rises again no earlier than 1 ns after the capture edge.
The constraints of shift mode time this window at the slow, typical and fast
corners, first in run 009 (run 008 held ``scan_en`` at 1 by case analysis in
shift mode). On the layout of run 008 the rise after capture would have missed
hold by 0.84 ns at the slow corner. On the layout of run 012 every shift-mode
path passes, with a worst hold slack of 0.313 ns at the slow corner.

Capture runs with ``scan_en`` = 0 and ``test_mode`` = 1 at functional clock
rates (``clk`` 100 MHz, ``in_clk`` 50 MHz), which the capture constraints time.
The sign-off of run 012 passes setup and hold in shift and capture at all
three corners.

MBIST
~~~~~

MBIST runs March C- on every port of all twelve SRAMs at the core clock and
is started and read back through the TAP, with ``test_mode`` = 0 and
``scan_en`` = 0. Data registers shift least significant bit first.

====  ===============================  ==========================================
Step  TAP action                       Expected
====  ===============================  ==========================================
1     TAP reset, IR = 0001, shift 32   IDCODE 0x45DD0001 (version 4)
2     IR = 1001 (MBIST_STATUS), 32     0x00000000 after reset
3     IR = 1000 (MBIST_CTRL), shift 1  the run starts at Update-DR
      bit of 1
4     IR = 1001, shift 32 until bit    bit 31 (done) = 1, bit 30 (running) = 0,
      31 reads 1                       bit 29 (cleared) = 1
5     read bits 28:17 and 16:0         fail bits 0, length 20,493 clk cycles
====  ===============================  ==========================================

The instruction register captures 0001 at every load, which a tester can use
to check the TAP's path. On the routed netlist (run 012) the status read
0xA000500D, and 21,190 ``clk`` cycles passed from Update-DR to the poll that
read done. The limit of the specification is 40,000 cycles. A tester allows
about 0.25 ms at 100 MHz, and polls no faster than the 10 MHz ``tck`` lets it.

A failing SRAM sets its bit in the fail field, which is held while done is 1:

========  ===========================  ========  ===========================
Fail bit  SRAM                         Fail bit  SRAM
========  ===========================  ========  ===========================
17 to 22  ``u_bank0`` to ``u_bank5``   25        region contexts 0 (``u_rctx0``)
23        ``u_scratch``                26        region contexts 1 (``u_rctx1``)
24        ``u_index``                  27, 28    integer contexts 0 and 1
                                                 (``u_ictx0``, ``u_ictx1``)
========  ===========================  ========  ===========================

Writing 1 to MBIST_CTRL again starts another run, after a reset too.
Writing 0 while a run is going aborts it, and the status then reads done = 0
and cleared = 1. ``rst_n`` during a run aborts it and clears the status and
the request.
``in_ready`` is low from the start of a run to its end.

Spare cells
-----------

From release 1.2 the die carries spare gates, so that a logic fix can be made
with new metal masks alone. There are 79 clusters, one for each square of a
284.6 um lattice over the L that has room for one outside the notch and the
macros' halos (plan, Spare cells), so that every register lies within about
310 um of a spare of each type. Each cluster holds 15 cells, named
``spare_x<i>y<j>_<role>`` after its lattice point:

=====================  ======================  =====================================
Role                   Cell                    Pins
=====================  ======================  =====================================
``nand2_0``, ``_1``    ``sg13g2_nand2_1``      A, B tied low, Y open
``nor2_0``, ``_1``     ``sg13g2_nor2_1``       A, B tied low, Y open
``inv_0``, ``_1``      ``sg13g2_inv_1``        A tied low, Y open
``aoi21``              ``sg13g2_a21oi_1``      A1, A2, B1 tied low, Y open
``mux2``               ``sg13g2_mux2_1``       A0, A1, S tied low, X open
``xor2``               ``sg13g2_xor2_1``       A, B tied low, X open
``buf``                ``sg13g2_buf_8``        A tied low, X open
``flop_0``, ``_1``     ``sg13g2_sdfrbpq_1``    D tied low, CLK on the clk tree, RESET_B
                                               on the clk domain's reset, SCE on
                                               ``scan_en``, SCD and Q in a scan chain
``tie_0`` to ``_2``    ``sg13g2_tielo``        each drives up to 8 of the tied pins
=====================  ======================  =====================================

The cells are fixed and were kept through every repair. A metal-only change
takes a gate by cutting its inputs from the tie net and wiring them to the
logic it mends, and its output to the loads. It takes a spare flop by moving
only D from the tie to its new logic and adding loads on Q, so that the flop
stays clocked, reset and scanned as it is, and its place in the chain does
not change.

The cluster locations below are generated from the final layout by
``make spare-docs``:

.. include:: spare_table.rst


Release 1.3
-----------

Release 1.3 gives ``stat_full`` a clear of its own. CTRL bit 3 is now
CLEAR_FULL: a CONFIG value with it clears ``stat_full`` at once and leaves
the stored dictionaries, the index and every queued fetch as they are. Up to
release 1.2 only CLEAR_STORE cleared ``stat_full``, so a host that keeps its
store can now re-arm the flag after a refusal for want of space, just as
CLEAR_ERROR re-arms ``stat_error``. A refusal in the same cycle leaves the
flag set. Bits 7 to 4 of CTRL are still ignored, and the bits of one value
act in the order CLEAR_ERROR, CLEAR_FULL, RESYNC, CLEAR_STORE ("Thrush-SDD
interface", CTRL). Software written for 1.2 never sets bit 3 and runs
unchanged.

The die is release 1.2's, and so are its base layers, Metal5, TopMetal1,
TopMetal2 and the vias between them. Only Metal1 to Metal4 and Via1 to Via3
are new masks. The fix takes three spare cells (the NOR2 ``nor2_1`` and the
BUF_8 of cluster ``spare_x2y4`` and the MUX2 of ``spare_x3y4``, marked in the
table above), and bit 0 of the revision field moves to its tie-high cell, so
IDCODE reads 0x35DD0001 (version 3). Pads, pin places, timing at the board,
power and the test procedures are those of release 1.2. The new paths have
3.21 ns of setup slack at the slow corner and 0.50 ns of hold slack at the
fast corner (run 013).


Release 2.0
-----------

Release 2.0 is a full-layer build of the same chip that draws less power in
decode. The pins, every mode and clock, the port budgets, the die, pad ring,
bond pads, core outline and notch, the macros and their places, the power
grid and the spare clusters are those of release 1.3. IDCODE reads
0x45DD0001 (version 4), since every mask is new. Release 2.0 is the layout of
run 020, from the RTL with the mends that the plan lists under "RTL freeze",
signed off in full. "Thrush-SDD interface" describes this chip. Its
behaviour at the pins differs from release 1.3's where those mends change
it:

* stat_fetch is high while a fetch waits in the parser (on a dictionary in
  decode, say) and while the last beat of a response waits for out_ready.
* A response cut by an MBIST quiesce ends with its code-3 trailer in the
  cycle after its last data beat.
* A CLEAR_STORE waits only for the dictionary and the fetches ahead of it;
  inside a dictionary segment it waits for that dictionary and drops it with
  the rest. No order of clears and fetches stops the chip.
* The header checks act in their order at the end of the data header, and a
  dictionary whose segment number is already stored is rejected.
* A dictionary with no input and no new symbols is stored, with no exports.
* A dictionary is listed only once its last word is written, so a fetch
  right behind an aggregate's dictionary reads the written words, and the
  chip testbench's workload run ends 163 ``clk`` cycles later.
* A decode abandoned with reference reads in flight no longer stops the next
  dictionary.
* MBIST_CTRL falls when a run ends and is cleared by ``rst_n``, so every
  write of 1 starts a run, after a run or a reset too. MBIST_STATUS reads
  zero from the first Capture-DR after ``rst_n``, and no capture mixes two
  states of a run.
* At SYM_MAX_WIDTH 768, symbols wider than 511 pixels decode right.

Inside, the row buffers store each line in place instead of shifting it at
every pixel, most register groups sit behind clock gates that open only when
the group loads, and the decoder and the blitter stop their clocks while
idle (plan, "Clock gates"). A system sees this only as a lower supply current
during decode and between dictionaries. Scan needs ``scan_en`` high through
every shift, as before, since it opens every gate.


Power
-----

Each core rail has six pads, and the I/O supply six pads of each rail. Every
VDD and VSS pad has a 30 um TopMetal2 strap from its own rail to its line of
the core ring. The core ring (TopMetal1 and TopMetal2, 10 um lines) runs
round the whole core square, VDD inside and VSS outside, and the grid's
straps reach it across the L.

We analysed two loads. Power is at the typical corner (1.20 V, 25 C) with the
activity of a testbench run on the routed netlist, over the window given. The
static IR drop is the worst drop on each rail, with the six core supply pads
of each rail as sources at their feed points. The specification's limit is 2%
per rail at 1.25 times the worse load, which is 1.6% at the load itself.

================================  ========  ============  =========  =========  ===
Load (bench run, window)          Power     In the SRAMs  IR on VDD  IR on VSS  Run
================================  ========  ============  =========  =========  ===
MBIST on all 12 SRAMs             101.5 mW  78.1 mW       0.79%      0.81%      020
(test=mbist, 20.3 to 122.4 us)                            (9.4 mV)   (9.7 mV)
Decode with streaming fetch       38.6 mW   11.2 mW       0.34%      0.39%      020
(test=workload, 0.511 to 2.837                            (4.1 mV)   (4.6 mV)
ms)
================================  ========  ============  =========  =========  ===

Release 1.3 drew 122.8 mW at the MBIST load and 65.6 mW at the decode load
(run 012's layout), with 1.08% and 0.70% on the worse rail. The clock gates
of release 2.0 take most of the difference, since the macros draw the same.
Over the whole decode run, from the release of ``rst_n`` to the run's end
(2,997 us, 299,734 ``clk`` cycles), the core takes 73.29 uJ, an average of
24.45 mW, against release 1.3's 152.07 uJ and 50.76 mW (runs 014 and 020).

The SRAM figures rest on the kit's Liberty models of the macros and are
estimates. The pads take about 12.4 mW of the MBIST load's total (run 020). The I/O
supply's drop is not analysed, and neither are inrush and simultaneous
switching of the 16 mA outputs into 10 pF, which are for the board to budget.
Worst drops lie at the MBIST load at (1650.48, 1909.41) um on VDD and
(1028.61, 891.87) um on VSS, both at leaf buffers of the clock tree, and at
the decode load at (942.77, 1144.85) um on VDD, at a read data register of
region contexts 0, and (1025.26, 1149.41) um on VSS (run 020).
The hand-off's IR report has a map of each rail and load, with its colour
scale in mV and in % of the supply.

The grid's wires and vias are judged for current at the corner that draws
the most (1.32 V), with the MBIST load at 128.3 mW there and 1.25 times its
currents (``make check-via-current``, run 020). The kit rates the technology
LEF's DC limits for 11 years at 105 C ("SG13G2 Process Specification",
section 2.15), and every wire and via array is held to half of them, the
derating to 125 C that the plan derives from Black's equation (plan, Current
density). The worst wire is a Metal1 rail at 40.2% of that allowed limit
(20.1% of the rated one), and the worst via array a 5-cut TopVia1 array of a
Metal5 strap at 53.4% (26.7% of rated). Every array has a current of its own
from the IR analysis. In release 1.1 a one-row sliver of a pad strap's
landing had none and was bounded at 90% of the rated limit; the grid now
leaves such pieces out.


The notch
---------

The notch is the square from (2260.44, 362.88) to (3209.22, 1311.66) um, one
third of the core's side of 2846.34 um. It is kept empty for the power-on
reset and temperature sensor of the next revision. In run 012 it holds:

* no rows: the rows that cross it end at its west edge;
* no cells or macros: a placement blockage covers it, and no macro comes
  within 100 um;
* no signal wires: routing obstructions on Metal1 to TopMetal2 cover it,
  standing 1 um back from its west and north edges because the Metal1 rail of
  the row along its north edge lies half inside it;
* no straps: the TopMetal1 and TopMetal2 straps stop at its edges.

The next revision's blocks can reach the supply on the notch's south and east
sides, where the core ring passes between the notch and the pads (VDD
centred 351.88 um from the die's south edge and at x = 3219.80 um, VSS at
335.88 um and 3235.80 um). The VDD and VSS pads that face the notch (VDD 3, 4
and 5, VSS 3, 4 and 5) strap onto that ring, and their I/O supply neighbours
are there too if a block needs a quieter or a separate supply. Signals will
have to enter from the core across the notch's west or north edge, since no
signal pad faces it: the decode channel meets its west edge, and the TAP and
MBIST region lies north of it. None of this has been tried in a layout.


Hand-off views
--------------

``make handoff`` writes the views into the hand-off folder (build/handoff, or
the folder given as HANDOFF), with a manifest that gives each file's size,
SHA-256, the commit and whether its tree was clean, and the run name
(``make handoff RUN=NNN``). ``make check-handoff`` reads them back as an
integrator would (scripts/README.rst). The views of release 1.2 were written
from the layout of run 012, built at commit 1fe04c7, by the commit that the
manifest names.

=========================  ===========================  ==================================================
File                       View                         Valid for
=========================  ===========================  ==================================================
``final.gds``              final GDS with seal ring,    mask data, with a bond pad and passivation
                           bond pads and fill           opening on every pad cell
``thrush_sdd.lef``         abstract LEF of the whole    placing the die in a package or a multi-die
                           die                          view; each pin has its bond pads on TopMetal2
                                                        (one a signal, six a supply), signal pins also
                                                        their bond pin's Metal5 strip and supply pins
                                                        the core grid; the used layers obstructed
``thrush_sdd_slow.lib``,   timing model at each         functional mode only, from the functional
``_typ``, ``_fast``        corner                       constraints; see the limits below
``final.v``                routed netlist               gate-level simulation and equivalence with the
                                                        kit's cell and SRAM models
``final.spef``,            parasitics, nominal and      the netlist's flat timing; the slow and fast
``final_slow``,            at the corners               files carry the sign-off's 1.12 and 0.88
``final_fast``                                          capacitance scaling
``*.sdc``                  constraints of every mode    the modes func, shift, capture and mbist
``scan_shift.txt``,        scan shift and MBIST on the  the test program's chain lengths and the
``mbist.txt``              routed netlist               expected MBIST status
``timing.txt``             slack per mode and corner    worst paths and port budgets
``ir.txt``, ``ir_*.png``   static IR of both loads      worst drop per rail, with a map
=========================  ===========================  ==================================================

The timing models are written one corner a session, from the functional
constraints without their board driver, so that an integrator adds their
own, and from the sign-off's extraction of that corner, which the hand-off's
parasitics are too. Their arcs start and end at the bond pins. On a board of its own with
the functional constraints, each model gives the port slacks of flat timing
within these limits (``make check-handoff``, run 020's views):

* The output port reads 0.19 to 0.29 ns worse through the model than flat at
  the slow corner (0.09 to 0.13 ns at the fast corner), because flat timing
  removes the pessimism of the clock path shared by the output registers and
  ``out_clk``, and the model cannot. At the slow corner the model therefore
  shows -0.187 ns of setup slack at ``out_data[10]`` where flat timing shows
  +0.095 ns, and at the fast corner -0.029 ns of hold slack at ``out_valid``
  where flat timing shows +0.059 ns. An integrator who reads the output port
  through the model should take the sign-off's flat figure (``timing.txt``)
  for these ports. Release 1.3's views (run 012) showed 0.082 ns at
  ``out_data`` against flat timing's 0.167 ns.
* Every other compared port group lies within 0.055 ns of flat timing, and
  none is better. Run 016's slow model, written from the layout's own
  extraction, read ``tdo``'s hold 0.057 ns better than flat timing.
* The model keeps no exception with -through or -to, and the functional
  constraints bound the scan-in paths from ``in_data`` with a delay that
  ignores clock latency. On run 009's views the model read those paths up to
  2.1 ns better than flat timing; the check leaves them out. They matter only
  in scan shift, which the model does not cover.
* The model's output pins keep the pad's max_capacitance of 2.1 pF at the
  slow corner, so a 10 pF load shows as a capacitance violation in an
  integrator's check (see Timing at the board).
* SRAM timing inside the model rests on the kit's Liberty views of the
  macros.
