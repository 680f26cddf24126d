002: first placement on the L-shaped floorplan
==============================================

The flow of commit a11c912 placed the RTL of commit 5cf3b5a (SYM_MAX_WIDTH
512) on the floorplan derived from that synthesis: S = 2869 um, notch
956 um, die 3474 um, utilization over the L 53.7% against the starting
target of 54%.

Without timing repair the placed design missed setup in func at the slow
corner by 3.72 ns. The worst paths ran from the decoder's context logic into
A_MEN of u_ictx0 and u_rctx0, and through the bypass compare u_ctx.m_hit,
across the decode channel. With repair_timing after global placement:

=====================  ==============  ==============
Figure                 Before repair   After repair
=====================  ==============  ==============
WNS clk (ns)           -3.72           +0.55
TNS clk (ns)           n/a             0
Instances              n/a             55,866
=====================  ==============  ==============

The ten worst endpoints after repair were the parser's remaining-length
counter, the bypass hit flag, the MQ decoder's C register and a bank DOUT
register, all with 0.55 to 0.64 ns to spare.

What failed: the floorplan and scan check passed every item but one, the
longest flop-to-flop hop in a scan chain, 1521 um against 500 um. Chains
were ordered after the first global placement, and timing-driven placement
and repair moved the flops afterwards. The constraints also left out_clk
and the out_ready synchronizer's first stage unconstrained at that commit.
Neither global nor detailed routing was run.
