016: release 2.0, power recovery
================================

The full-layer build of release 2.0 from a fresh clone of commit 3f8938a
beside the locked limits, into an empty build folder: ``make gds`` (22
minutes, the committed six threads), then ``make -k signoff
SIGNOFF_ARGS=--record`` at eight cores, the energy load (``make
power-energy``) and the decode load (``make power-other``) at three, then
``make handoff RUN=016``, ``make check-handoff``, ``make spare-docs RUN=016``
and ``make pad-docs RUN=016``. The final DEF (SHA-256 ccd3209b...) equals that
of a second build of the same commit in another folder. The commits after
3f8938a change tests, tools' bench settings and documents, not the RTL, the
flow or the configuration.

Sign-off
--------

The sign-off ran 106 minutes and ended with **SIGNOFF FAIL**: 28 checks
passed and one did not run to a verdict::

    ERROR rtl          0 of 1 items passed, 302 s
        error run: read_slang: these cells are in no Liberty file and no
        [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
        rtl/sdd_sram_1p.sv:175: ERROR: syntax error, unexpected TOK_ELSE
    SIGNOFF FAIL thrush_sdd (not signed off): 28 passed; failed: rtl;
        not applicable: frozen, rebuilt, levels, faults, record

The RTL check's reader leaves one memory unmapped: the input port's FIFO
(``u_core.u_in_port.entries``), which release 2.0 writes from sixteen always
blocks, one for each entry behind its own clock gate, so that the array has
sixteen write ports on sixteen clocks. Its second reader then stops at an
immediate assertion's ``else`` in the SRAM wrapper, which it cannot parse and
which release 1.3 had as well. The fix is in the RTL: each entry a register
of its own in a generate block named ``entries``, which the configuration's
crossing entry ``u_core.u_in_port.entries*`` already matches. On that RTL,
synthesized alone, ``signoff run --only rtl`` passes 7 of 7 items. It still
needs a new layout, the full sign-off and a CI run, and is not in this
release's commits.

Every other check passed: lock, design, bench (17 of 17), coverage (57 of
57, with the hold arms of the gated register groups left out by name),
mutants (the six survivors that tb/README.rst lists), gatesim (24 of 24),
size, equiv (6 of 6), structure, crossings, placement, macros, grid,
routing, antenna, ir, drc (0 markers, the kit's extra rules and density
included, 104 minutes), lvs, corners, parasitics, slack (78 of 78),
clocks (41 of 41), electrical, sdc, constrained, exceptions and goals.

=====================================  ==============  ==============
Figure (sign-off)                      Run 013         Run 016
=====================================  ==============  ==============
worst setup, every mode and corner     0.00 (lockup)   0.00 (lockup)
output port setup, slow                0.167 ns        0.053 ns
worst hold                             +0.104 ns       +0.097 ns
clock skew / latency                   1.162 / 2.988   1.159 / 3.488
port skew                              0.635 ns        0.681 ns
register clock-pin slew, typical       87 ps           131 ps
synthesized cells                      44,645          48,982
cell area                              955,378 um2     1,015,255 um2
=====================================  ==============  ==============

The worst setup of every mode is the shift lockup latch that borrows time,
as before. Hold cells take 2.80% of the cell area (2,689 cells,
check-hold), against the limit of 8%.

Power
-----

Power is at the typical corner (1.20 V, 25 C), from the activity of the
locked testbench's runs on the routed netlist, broken down by
``scripts/power_breakdown.py``. Core power is power_mw less pad_power_mw.

===========================  ============  ============  =======
Load                         Run 014       Run 016       Ratio
===========================  ============  ============  =======
Energy load, core energy     152.07 uJ     72.15 uJ      0.474
Energy load, average core    50.76 mW      24.09 mW
Energy load, clk cycles      299,571       299,571
Decode load (IR), in all     65.61 mW      38.29 mW
MBIST load, in all           122.84 mW     101.19 mW
===========================  ============  ============  =======

The energy load runs test=workload from the release of rst_n (201 ns) to the
end of the run, a window of 2,995,714 ns, as in run 014: every figure of the
bench is release 1.3's, so the run ends at the same time. The target was at most
0.80 of run 014's core energy.

By unit, at the energy load (mW):

==========================  =======  =======
Unit                        Run 014  Run 016
==========================  =======  =======
pads                        14.83    14.81
SRAM macros                 10.69    10.69
row buffers (u_dict.u_rows)  9.65     2.89
parser                       6.66     0.44
clock tree, shared           5.40     2.47
SRAM wrappers (12)           5.38     2.35
decoder controller (u_dict)  2.63     0.28
blitter                      2.43     0.88
context states               1.45     1.10
fetch                        1.23     0.16
input port                   1.20     0.40
store                        1.17     0.24
spare cells                  0.87     1.00
MQ decoder                   0.68     0.66
MBIST sequencer              0.46     0.11
integer decoder              0.45     0.05
output port                  0.26     0.23
==========================  =======  =======

By kind, at the energy load (mW, core only):

======================  =======  =======
Kind                    Run 014  Run 016
======================  =======  =======
register internal       25.27     5.57
clock tree              12.48     5.32
clock gates              0.10     0.59
logic                    1.71     1.76
register outputs         0.51     0.16
SRAM macros             10.69    10.69
======================  =======  =======

The spare cells' flops stay clocked as in release 1.2 and now draw slightly
more (their tree is built with the rest). The macros are the largest part of
the core that is left.

IR and the grid
---------------

The static drop is 0.80% (9.58 mV) on the worse rail at the MBIST load,
against 1.08% in run 013, and 0.36% on VDD and 0.40% (4.79 mV) on VSS at the
decode load (``make power-other``), against 0.62% and 0.70%. At the 1.32 V corner the MBIST load draws
127.95 mW and drops 0.80% on VDD and 0.84% on VSS. At 1.25 times that load
the worst wire is a Metal1 rail at 62.1% of the allowed half of the rated
limit (31.1% of rated, against 25.1% in run 013) and the worst via array a
TopVia1 array at 53.5% (26.7% of rated); check-via-current passes and its
test sees the one-row sliver fail. The MBIST load at the typical corner
drops 0.76% on VDD and 0.80% on VSS.

Layout
------

Each chain starts at its flop nearest its scan-in pad (check-floorplan):

=====  ==========  ==============================
Chain  Flops       First flop from its pad (um)
=====  ==========  ==============================
0      1014        769
1      1014        278
2      1014        877
3      1014        2255
4      1014        1873
5      1014        511
6      1013        2615
7      1013        601
=====  ==========  ==============================

The longest hop between flops is 488 um (limit 500). The chains take their
flops by region, so four chains have no flop near their pad; chain 6's first
flop lies 2.62 mm from its pad, against 3.35 mm in release 1.2. The 401 clock
gates sit at most 114 um from the centre of their registers. The tree meets
the transition aim (check-clock-slew: worst 0.237 ns at the slow corner in every mode, against 0.267 ns in release 1.3; register clock skew 1.542 ns against 1.544 ns in release 1.2), and the last repair's power
recovery took the cell area from 1,019,831 to 1,015,255 um2 (-0.45%).

Routed-netlist simulations: scan shift through all eight chains passes,
MBIST passes in 20,493 cycles, and MBIST with a stuck cell in each of the
twelve SRAM models in turn sees each in its own fail bit and only there
(13 of 13). The clock-gating structure check passes on the synthesized
netlist (7,425 of 8,006 registers behind a gate, 4,584 behind an idle-unit
gate) and on the routed one, and its test sees every bad netlist fail.

Not run here: the release run, since the sign-off failed. runs/signoff.csv
keeps run 013's figures.
