015: first layout of the gated RTL
==================================

The first full-layer build of release 2.0's RTL, to judge the power recovery
and the layout before sign-off. The RTL was that of commit 1747fbf (row
buffers stored in place, register-group and idle-unit clock gates, gated SRAM
read data), with the full-layer flow of the release merged in commit 2a8f434,
built by ``make gds`` into an empty build folder (21 minutes, six threads).
It was judged by ``signoff run --only slack,electrical`` and by the energy load
(``make power-energy``) on the routed layout.

Power
-----

The energy load (test=workload from the release of rst_n to the end of the
run, typical corner) read 38.60 mW in all, 14.78 mW of it in the pads, so the
core drew 23.82 mW over 2,995,714 ns (299,571 clk cycles, the same window as
run 014's): **71.37 uJ**, 0.469 of release 1.3's 152.07 uJ.

==========================  ==========  ==========
Part of the core (mW)       Run 014     Run 015
==========================  ==========  ==========
register internal           25.27       5.71
clock tree and gates        12.48       5.64
SRAM macros                 10.69       10.69
logic and register outputs  2.22        1.79
core                        50.76       23.82
==========================  ==========  ==========

The row buffers fell from 9.65 to 2.74 mW, the parser from 6.66 to 0.42 mW and
the shared clock tree from 5.40 to 2.31 mW. The spare flops (1.05 mW) and the
SRAM macros are unchanged.

Timing
------

The last repair ended 0.040 ns short at the slow corner on the output port's
clock (out_clk), with hold at +0.010 ns. The sign-off's slack check passed 75
of 78 items. The three that failed were one path in shift mode at each
corner::

    fail setup/shift/slow_1p08V_125C: -1.8417 ns (at least 0), scan_en to
    u_core.u_tap.u_cg_dr_upper.u_gate/SCE; 1 of 27232 endpoints miss

The TAP's new data-register gate is clocked by tck, and its SCE pin takes
scan_en, which shift mode times on clk with the tester's 10 ns budget. The path
therefore crosses from clk to tck, whose bound of 10 ns the input delay
already fills. The TAP draws 0.05 mW (run 014), so the gate saves nothing that
counts. It was taken out (commit ad8acc6), and the TAP is release 1.3's again.
Electrical passed 37 of 37 items.

Not run: the rest of the sign-off, the own checks and the other loads. They
run on the final layout (run 016).
