014: power baseline of release 1.3
==================================

Release 1.3's layout was measured at three loads so that the power recovery of
the next full-layer build starts from figures of its own. The layout is run
013's: its final DEF and GDS were copied (not linked) into an empty build folder
and read SHA-256 4f1be04c... and 597064ee..., equal to run 013's. The activity
came from the RTL, testbench and stimulus of commit 972bb9f, release 1.3's
release commit, whose package has REVISION 3, the version that the routed
netlist reads (IDCODE 0x35DD0001). Its tb/ and tests/cases equal the locked copies. The runs
were made in an export of that commit (``git archive 972bb9f``) whose build
folder is this run's: the MBIST load by ``signoff run signoff/thrush_sdd.toml
--only power``, the decode load by ``make power-other`` and the energy load by
this branch's ``make power-energy``, each with four threads and its own output
folder. Power is taken at the typical corner typ_1p20V_25C, which the sign-off
takes when [power] names no corner, as here. Every run passed its power check
with 100% of 208,544 pins annotated and ended with BENCH PASS.

``scripts/power_breakdown.py`` then split each run's per-instance table
(power/instances.tsv) by unit and by kind. A named instance belongs to the unit
in its name. The synthesized logic and the repair buffers carry no hierarchy,
so each of these is given the unit of the cells that its output drives, or of
its output net when that net is named. A clock tree cell whose sinks lie in
several units is counted as the shared clock tree. The clock tree is every cell
between a clock pad and the clock pins of registers, latches, gates and
macros. Register power is split into internal power, which holds the clock
pins' energy, and the switching of their outputs. The sums agree
with the sign-off's groups: the registers equal sequential_power_mw, and the
clock tree and gates lie within 0.7% of clock_power_mw. The printed lines are in
014-power-baseline.txt.

Loads
-----

=================  ========================  ==============================  ==========  ==========
Load               Bench run and mode        Window (ns)                     clk cycles  Core power
=================  ========================  ==============================  ==========  ==========
MBIST              test=mbist, mbist         20,287 to 122,417 (mbist_start  10,213      110.40 mW
                                             to port A end)
Decode (IR)        test=workload, func       510,965 to 2,835,594 (beats     232,463     52.23 mW
                                             while a dictionary decodes)
Energy             test=workload, func       201 (rst_n rises) to 2,995,715  299,571     50.76 mW
                                             (end of the run)
=================  ========================  ==============================  ==========  ==========

Core power is power_mw less pad_power_mw. The MBIST load reads 122.84 mW and
the decode load 65.615 mW in all, as in run 013. The energy load's core energy
is 50.763 mW times 2,995,714 ns, **152.07 uJ**, at an average core power of
50.76 mW. The bench prints 299,592 clk cycles for the whole run. The decode
load's static drop is 0.623% on VDD (7.47 mV) and 0.704% on VSS (8.45 mV), as
in run 013.

The energy window starts where the bench releases rst_n (1 ns plus 200 ns of
reset in ``start_at_reset``) and runs to the end of the simulation, since
``make power-energy`` gives no to_ns. The bench ends the run right after its
last check: ``finish_case`` waits until the chip is idle and every expected
beat has arrived, waits 50 clk cycles, checks the flags, and the run then calls
``$finish``. The bench prints no figure at that point. Note that the end is not
fixed by the stimulus alone. The workload's stimulus holds no pause or wait
action, only 11,658 bytes, and the host sends them as in_ready allows, so a
chip that decodes faster ends the run sooner. A fixed to_ns cannot serve
either: the bench stops at ``$finish``, so a time past a faster run's end is
never simulated, and a time before a slower run's end leaves work out. We keep
the run's own end, so every byte and beat of the stimulus is counted in both
releases, and report the clk cycles beside the energy. The sign-off counted to
2,995,715 ns (workload_ns 2,995,714), 205 ns before the bench's ``$finish``
at 2,995,920 ns.

By kind
-------

In mW, with the share of the core's power.

============================  ============  ============  ============
Kind                          MBIST         Decode        Energy
============================  ============  ============  ============
Registers, internal           21.51 (19.5)  25.78 (49.4)  25.27 (49.8)
Clock tree buffers            10.00 (9.1)   12.87 (24.6)  12.48 (24.6)
(of which shared by units)    5.40 (4.9)    5.40 (10.3)   5.40 (10.6)
SRAMs                         78.14 (70.8)  11.18 (21.4)  10.69 (21.1)
Logic                         0.61 (0.6)    1.74 (3.3)    1.71 (3.4)
Registers, output switching   0.08 (0.1)    0.54 (1.0)    0.51 (1.0)
Clock gates                   0.05 (0.0)    0.11 (0.2)    0.10 (0.2)
Core                          110.40        52.23         50.76
Pads (not counted)            12.44         13.39         14.76
============================  ============  ============  ============

By unit
-------

Units under u_core, with the children of u_dict and u_store, in mW. "Clock"
is the unit's own clock tree and gates, "registers" their internal and output
power, both in the energy load.

=============================  =======  =======  =======  =======  =========
Unit                           MBIST    Decode   Energy   Energy:  Energy:
                                                          clock    registers
=============================  =======  =======  =======  =======  =========
u_dict.u_rows                  1.72     10.61    9.65     2.90     6.32
u_parser                       6.81     6.66     6.66     1.32     5.31
clock tree, shared             5.40     5.40     5.40     5.40     0
u_dict (own)                   2.87     2.63     2.63     0.40     2.23
u_store.u_blitter              2.48     2.44     2.43     0.35     1.90
u_dict.u_ctx                   1.14     1.46     1.45     0.17     0.98
u_store.u_fetch                1.36     1.21     1.23     0.20     1.01
u_in_port                      1.36     1.20     1.20     0.34     0.70
u_store (own)                  1.32     1.17     1.16     0.10     1.05
spare cells                    0.87     0.87     0.87     0.19     0.69
u_dict.u_mq                    0.43     0.68     0.68     0.06     0.35
SRAM wrappers (12)             5.11     5.39     5.38     0.91     4.26
u_mbist                        0.51     0.46     0.46     0.06     0.40
u_dict.u_int                   0.46     0.45     0.44     0.09     0.35
u_store.u_out_port             0.25     0.25     0.26     0.09     0.15
u_tap, reset synchronizers     0.10     0.10     0.10     0.03     0.06
SRAMs (12 macros)              78.14    11.18    10.69    0        0
=============================  =======  =======  =======  =======  =========

What the table says about the levers
------------------------------------

Clocking, not data, is where the core's power goes. Register internal power,
the clock tree and its gates make up 74.6% of the core in the energy load,
while the registers' outputs switch 0.51 mW and all the logic draws 1.71 mW.
A unit draws almost the same whether it works or waits: in the MBIST load,
with the decoder idle, the parser draws 6.81 mW (6.66 in the energy load),
u_dict's own registers 2.87 (2.63), the blitter 2.48 (2.43) and the fetch unit
1.36 (1.23).

* Row buffers: supported. u_dict.u_rows is the largest unit, 9.65 mW (19.0% of
  the core) against 1.72 mW when it waits, because its 36 gates, the only
  clock gates of the chip, open at every pixel. The moving bits show as
  register internal power (6.32 mW with the outputs) and as the tree behind
  the gates (2.90 mW), hardly as output switching (0.37 mW).
* Register-group gates: supported. Outside the row buffers the registers draw
  19.3 mW of internal power and their unit trees 4.3 mW, loaded or not. The
  parser's 6.66 mW is the clearest case, since its tables load only at a
  segment header. The twelve SRAM wrappers draw 5.38 mW together and may get
  group gates, though no idle-unit gate.
* Idle-unit gates: supported as a ceiling. The units that may stop (parser,
  decoder with u_ctx, u_mq and u_int, blitter, fetch) draw 15.5 mW in the
  energy load. The table does not give the share of the run in which each unit
  is idle, so the gain beyond the group gates is not measured here.
* Layout: the clock tree part is supported, the downsizing part is not. The
  tree's buffers draw 12.48 mW (24.6%), and 5.40 mW of it lies above any unit
  and is untouched by gating. Downsizing the logic can at most act on the
  logic's 1.71 mW and the register outputs' 0.51 mW (4.4% of the core
  together; leakage is 0.02 mW), so it is dropped as an energy lever.

The SRAMs' 10.69 mW (21.1%) and the pads' 14.76 mW are not levers of the plan.
The 158 spare flops are clocked and draw 0.87 mW (1.7%); they are left as
they are. The target of 80% is 121.66 uJ over the same rule, 30.4 uJ less
than release 1.3, which is 10.1 mW of average core power over a run of the
same length. The MBIST load's 110.40 mW of core power is 70.8% SRAMs, so
gating there is worth little, and a fall in it well beyond the registers'
share would point at an SRAM that is no longer clocked.

Not run
-------

* IR was analysed for the decode load only; the MBIST and energy loads ran
  power alone. The sign-off's own IR of the MBIST load is run 013's.
* The split of register internal power into clock pin and data energy is not
  made, since the per-instance table has no per-pin figures.
* The unit of a synthesized cell without hierarchy is inferred from what it
  drives, so the split of logic between neighbouring units is approximate.
  Every instance was placed, and the sums by kind equal the sign-off's groups
  (registers exactly, clock tree and gates within 0.7%).
* The idle share of each unit over the run is not measured.
