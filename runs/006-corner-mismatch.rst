006: feed straps, and a slack miss that the flow did not see
============================================================

The flow of commit 3b157f7 (a strap from every core supply pad to its ring
line, the decoder's abort fix) with the finish stage's second round of
electrical repair, rebuilt from synthesis (44,801 cells). The sign-off
command ran its electrical and slack checks on it.

Electrical passed (37 of 37), so the second round cleared the SRAM input slew
and the buffer load of run 005. Slack failed in func, capture and mbist at
the slow corner, on one blitter path, although the flow ended with clk at
+0.29 ns there::

    setup/func/slow_1p08V_125C: -0.12857 ns, u_core.u_store.u_blitter.column_high[4]$_DFFE_PP_/Q
        to u_core.u_store.u_blitter.bits[19]$_DFFE_PP_/D; 1 of 17436 endpoints miss

The path runs through small cells that drive long wires (a nand3_1 into
100 fF with 1.43 ns of slew, an o21ai_1 into 100 fF, a buf_1 into 190 fF).
Two differences between the flow and the sign-off made the flow blind to it:

* The platform's RC script writes its via estimates into the technology's
  cut layers, which leaves 0.002 ohm a cut for extraction, against the kit's
  20 ohm on Via1 to Via4. The sign-off's nominal extraction agreed with ours
  within 1% in capacitance and resistance once the kit's values were set.
* The sign-off's parasitics carry a C_UNIT of 1.12 pF at the slow corner and
  0.88 pF at the fast one, so wire capacitance is 12% higher for setup and
  12% lower for hold.

Re-timing this layout in the flow's timer:

=========================================  ===============
Parasitics                                 clk, func slow
=========================================  ===============
flow's extraction (0.002 ohm cuts)         +0.29 ns
kit's cut resistances, nominal C           +0.23 ns
kit's cut resistances, C x 1.12            -0.48 ns
sign-off                                   -0.13 ns
=========================================  ===============

The flow's timer is thus about 0.35 ns more pessimistic than the sign-off on
this path at the scaled capacitance. The fix (commit 1423e52) restores the
kit's cut resistances after the platform's script, reads the scaled copies
in the slow and fast scenes, and repairs setup with 0.05 ns in hand instead
of 0.4 ns at nominal RC. Run 007 is the result.
