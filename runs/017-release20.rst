017: release 2.0, clean-build sign-off
======================================

Run 016 failed on the rtl check alone: the sign-off's RTL reader took the
input port's FIFO, sixteen entries written from sixteen always blocks behind
their own clock gates, for one memory on sixteen clocks. Commit 303d6af makes
each entry a register of its own in a generate block named ``entries``, and
synthesis gives the same 49,018 cells and area as before. This run is the
full-layer build of that RTL from a fresh clone beside the locked limits,
into an empty build folder: ``make gds`` at 4b506a4 (23 minutes, the
committed six threads), then, with the checkout brought to 402785c (the
commits between change the hand-off script and the plan, no input of the
layout), ``make -k signoff SIGNOFF_ARGS=--record`` at eight cores. The own
checks ran beside it as ``make -k own-checks``, the energy and decode loads
as ``make power-energy power-other`` at three cores each, and after the
sign-off ``make handoff RUN=017``, ``make check-handoff``, ``make spare-docs
RUN=017`` and ``make pad-docs RUN=017``. The final DEF (SHA-256
acc25a9a...) equals that of a second build of 402785c in another folder. It
differs from run 016's only by the entries' names.

Sign-off
--------

The sign-off ran 110 minutes and ended with **SIGNOFF PASS**::

    PASS  rtl          7 of 7 items passed, 1728 s
    PASS  slack        78 of 78 items passed, 1194 s
    PASS  drc          3 of 3 items passed, 6582 s
    SIGNOFF PASS thrush_sdd: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record

Every check passed: lock, design, size, structure, equiv (6 of 6),
placement, bench (17 of 17), crossings, grid, antenna, parasitics,
electrical, slack, corners, coverage (57 of 57, the hold arms of the gated
register groups left out by name), routing, macros, power, constrained,
clocks (41 of 41), exceptions, sdc, rtl, ir, gatesim (24 of 24), lvs (26 of
26), mutants (the six survivors that tb/README.rst lists), drc (0 markers,
the kit's extra rules and density included) and goals. The record's
figures went to runs/signoff.csv. 017-release20.txt has the lines.

=====================================  ==============  ==============
Figure (sign-off)                      Run 013         Run 017
=====================================  ==============  ==============
worst setup, every mode and corner     0.00 (lockup)   0.00 (lockup)
output port setup, slow                0.167 ns        0.053 ns
worst hold                             +0.104 ns       +0.095 ns
clock skew / latency                   1.162 / 2.988   1.159 / 3.488
port skew                              0.635 ns        0.681 ns
register clock-pin slew, typical       87 ps           131 ps
synthesized cells                      44,645          48,982
cell area                              955,378 um2     1,015,255 um2
=====================================  ==============  ==============

Worst slack per mode and corner in ns, run 013 then run 017 in each column,
from the sign-off's slack items (register setup, output port setup, register
hold, output port hold, and recovery of the reset):

=======  ======  ==============  ==============  ==============  ==============  ==============
Mode     Corner  setup           out setup       hold            out hold        recovery
=======  ======  ==============  ==============  ==============  ==============  ==============
func     slow     0.000  0.000    0.167  0.053    0.313  0.297    2.251  2.352    4.728  1.528
func     typ      0.000  0.000    2.055  2.002    0.180  0.181    0.849  0.868    6.608  4.740
func     fast     0.000  0.000    3.064  3.043    0.104  0.097    0.120  0.095    7.672  6.530
shift    slow     0.000  0.000    2.465  3.834    0.313  0.297    6.150  6.582    2.090  0.826
shift    typ      0.000  0.000    9.347 10.172    0.180  0.181    3.167  3.412    5.117  4.378
shift    fast     0.000  0.000   13.000 13.457    0.104  0.097    1.741  1.874    6.805  6.364
capture  slow     0.000  0.000    0.167  0.053    0.313  0.297    2.251  2.352    2.090  0.826
capture  typ      0.000  0.000    2.055  2.002    0.180  0.181    0.849  0.868    5.117  4.378
capture  fast     0.000  0.000    3.064  3.043    0.104  0.097    0.120  0.095    6.805  6.364
mbist    slow     0.000  0.000    0.167  0.053    0.313  0.297    2.251  2.352    4.728  1.528
mbist    typ      0.000  0.000    2.055  2.002    0.180  0.181    0.849  0.868    6.608  4.740
mbist    fast     0.000  0.000    3.064  3.043    0.104  0.097    0.120  0.095    7.672  6.530
=======  ======  ==============  ==============  ==============  ==============  ==============

The worst setup of every mode is the shift lockup latch that borrows time,
as before. The worst hold is the output port's ``out_data[9]`` at the fast
corner. Recovery at the slow corner fell from 4.73 to 1.53 ns, at the reset's
release into a spare cluster's flop; that path was not traced further. Hold cells take 2.80% of the cell area (2,689 cells, check-hold),
against the limit of 8%.

Power
-----

Power is at the typical corner (1.20 V, 25 C), from the activity of the
locked testbench's runs on the routed netlist, broken down by
``scripts/power_breakdown.py``. Core power is power_mw less pad_power_mw.
Every figure equals run 016's to the last digit shown, as expected from a
change of names.

===========================  ============  ============  =======
Load                         Run 014       Run 017       Ratio
===========================  ============  ============  =======
Energy load, core energy     152.07 uJ     72.15 uJ      0.474
Energy load, average core    50.76 mW      24.09 mW
Energy load, clk cycles      299,571       299,571
Decode load (IR), in all     65.61 mW      38.29 mW
MBIST load, in all           122.84 mW     101.19 mW
===========================  ============  ============  =======

The energy load runs test=workload from the release of rst_n (201 ns) to the
end of the run, a window of 2,995,714 ns, as in run 014. The target is at
most 0.80 of run 014's core energy. By kind, at the energy load, the core's
24.09 mW are SRAM macros 10.69, register internal power 5.57, the clock tree
5.32, logic 1.76, clock gates 0.59 and register outputs 0.16. The unit table
of runs/016-power-recovery.rst holds for this run as well.

IR and the grid
---------------

The static drop is 0.80% (9.58 mV) on the worse rail at the MBIST load, and
0.36% on VDD and 0.40% (4.79 mV) on VSS at the decode load. At the 1.32 V
corner the MBIST load draws 127.95 mW, and at 1.25 times its currents the
worst wire is a Metal1 rail at 62.1% of the allowed half of the rated limit
(31.1% of rated) and the worst via array a TopVia1 array at 53.5% (26.7% of
rated). check-via-current passes and its test sees the one-row sliver fail.

Layout
------

The scan chains are run 016's: 1014 and 1013 flops, longest hop 488 um, each
chain starting at its flop nearest its scan-in pad, 278 um (chain 1) to
2,615 um (chain 6) from it. The 401 clock gates sit at most 114 um from the
centre of their registers. check-clock-slew reads 0.237 ns at the slow
corner in every mode and a register clock skew of 1.542 ns. The last
repair's power recovery took the cell area from 1,019,831 to 1,015,255 um2.
Scan shift through all eight chains, MBIST (20,493 cycles) and MBIST with a
stuck cell in each SRAM model in turn (13 of 13) pass on the routed netlist,
and the clock-gating check passes on both netlists.

Hand-off
--------

The timing models are now written from the sign-off's extraction of each
corner, and the hand-off carries those parasitics. From the layout's own
extraction, run 016's slow model read tdo's hold 0.057 ns more
optimistically than flat timing, over the check's limit of 0.05 ns. Now
every model passes ``make check-handoff``, and the TAP ports lie within
0.054 ns of flat timing, none of them optimistic (017-handoff.txt). Through
the slow model the output port still reads 0.13 to 0.25 ns worse than flat
timing, so ``out_valid`` shows -0.175 ns of setup slack where flat timing
shows +0.053 ns (doc/integration.rst, "Hand-off views").

Not run
-------

* ``make -k signoff`` was stopped after its sign-off had ended, in its own
  checks, since ``make -k own-checks`` had already run them on the same
  build (exit 0). The GDS comparison and the spare check's change list
  belong to a metal-only change and were not run (README).
* Nothing else was left out.

Release run
-----------

A fresh clone of commit 70da2e0 ran ``make gds`` into an empty build folder beside the
locked limits. Its final DEF and GDS equal this run's (acc25a9a... and
58a7062b...), the third build of the layout with the same result.
``signoff run signoff/thrush_sdd.toml --release -j 8`` there ended with
SIGNOFF PASS at the release bars: 30 checks passed, record (24 of 24 figures
within the record's bounds) among them, in 40 minutes. At the release bars
the sign-off leaves the kit's extra DRC rules out for a design of over
10,000 cells; this run's full sign-off ran them with no marker. The lines
are in 017-release.txt. The commits from 402785c to 70da2e0 add this run's
runs/signoff.csv and pictures, write the hand-off's timing models from the
sign-off's parasitics, and move the abort bench's stimulus to the falling
edge with its bad copy in the unit benches; none is an input of the layout
or of the sign-off's configuration.
