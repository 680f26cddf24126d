Thrush-SDD interface
====================

Thrush-SDD takes a byte stream of packets on its input port, decodes the JBIG2
symbol dictionaries carried in it, and returns stored symbols as bitmaps on its
output port when the host asks for them. This page gives everything that is
seen at the pins, so that a testbench can be written from it alone. Sizes of
the implementation (SYM_MAX_WIDTH) are given as parameters.

Pins
----

=================  ====  ==========  ====================================================
Pin                Dir   Clock       Function
=================  ====  ==========  ====================================================
clk                in    --          Core clock, 100 MHz
rst_n              in    async       Resets the clk and in_clk domains, active low
in_clk             in    --          Input-port clock from the host, 50 MHz
in_data[7:0]       in    in_clk      Input bytes, both edges (scan-in 0 to 7 in test)
in_valid           in    in_clk      A byte is on in_data at this edge
in_ready           out   in_clk      Room in the input FIFO
out_clk            out   --          Forwarded copy of clk
out_data[15:0]     out   out_clk     Response beat (out_data[3:0] are scan-out 4 to 7 in test)
out_valid          out   out_clk     A beat is on out_data
out_last           out   out_clk     Last beat of a response
out_ready          in    async       The compositor can take beats
stat_busy          out   async       A dictionary segment is being parsed or decoded (scan-out 0)
stat_fetch         out   async       A fetch is queued or being sent (scan-out 1)
stat_error         out   async       Sticky error flag (scan-out 2)
stat_full          out   async       Sticky store-full flag (scan-out 3)
tck                in    --          JTAG clock, 10 MHz
tms, tdi           in    tck         JTAG mode select and data in
tdo                out   tck         JTAG data out, changes on the falling tck edge
trst_n             in    async       JTAG reset, active low
test_mode          in    static      0 in functional operation and MBIST, 1 in scan
scan_en            in    clk         Scan shift enable, 0 outside scan, timed in shift
=================  ====  ==========  ====================================================

The three clocks are mutually asynchronous. In scan shift and capture the tester
holds tck and trst_n low, so the TAP, which is not scanned, stays in reset. Status pins are driven by
registers on clk and are meant to be sampled asynchronously by the host.

Input port
----------

The chip captures in_data and in_valid at every in_clk edge, rising and
falling, and takes a byte where in_valid is 1. The host launches each pair 1.0
to 4.5 ns after the previous edge, so the capturing edge sees it settled. Of
the two bytes of one in_clk cycle, the one captured at the rising edge comes
first.

in_ready is launched by rising in_clk edges. The host samples it at rising
edges. When in_ready is low the FIFO still has room for at least eight bytes,
so a host that sees it low at a rising edge may still send the two bytes of
that in_clk cycle and of the next three, and loses nothing.
A byte that arrives with the FIFO full is dropped and sets stat_error.
in_ready is low during reset, until both reset synchronizers have released,
and from the start of MBIST until its end.

The FIFO holds 16 entries of two bytes with their valid bits. An entry is the
pair of edges of one in_clk cycle and is written at the next rising in_clk edge;
a byte pair captured at a rising edge t and the falling edge t + 10 ns is written
at t + 20 ns.

Crossing rule. When the FIFO is empty and the parser idle, the first byte of an
entry leaves the FIFO at the third rising clk edge after the entry's write edge,
and its second byte at the fourth. A testbench that uses this rule must keep
clk and in_clk edges apart (our testbench offsets in_clk by a few nanoseconds).

Packets
-------

Every packet starts with a type byte. Multi-byte fields are sent most
significant byte first.

=====  ============  =======================  ==============================================
Type   Name          Length in bytes          Contents after the type byte
=====  ============  =======================  ==============================================
0x00   NOP           1                        none; ignored
0x01   SEGMENT       2 + N                    N - 1 (one byte), then N bytes of the segment stream
0x02   FETCH         7                        segment number (4), export index (2)
0x03   CONFIG        3                        register address (1), value (1)
=====  ============  =======================  ==============================================

Any other type byte is dropped alone and sets stat_error.

The payloads of SEGMENT packets, concatenated, form the segment stream: JBIG2
segments (ITU-T T.88, section 7.2 for the segment header) back to back.
A segment may be split over any number of SEGMENT packets, and FETCH and
CONFIG packets may stand between them.

CONFIG register 0x00 (CTRL) takes these bits; a 1 starts the action. Several may
be set in one packet, and they then act in the order CLEAR_ERROR, CLEAR_FULL,
RESYNC, CLEAR_STORE. Bits 7 to 4 are ignored. Any other register address sets
stat_error.

===  ============  ======================================================================
Bit  Name          Action
===  ============  ======================================================================
0    CLEAR_STORE   Drops every stored dictionary and clears stat_full. The parser waits
                   until the decoder is idle and the fetch queue is empty, then clears.
                   A dictionary whose segment header ended before the CLEAR_STORE counts
                   as being decoded, so the clear waits for it and drops it too; a
                   CLEAR_STORE inside a segment header acts before that dictionary.
1    CLEAR_ERROR   Clears stat_error at once
2    RESYNC        Drops the segment in progress (a running decode is abandoned and its
                   symbols discarded); the next segment-stream byte starts a new header
3    CLEAR_FULL    Clears stat_full at once. The store, the index and queued fetches are
                   not affected. A refusal for want of space in the same clk cycle leaves
                   stat_full set, as a new error does with CLEAR_ERROR.
===  ============  ======================================================================

Segments
--------

The parser reads each segment header in full: number, flags, referred-to
segments in the short and the long form, page association of one or four
bytes, and data length. A segment whose type is not 0 (symbol dictionary) is
skipped by its data length without an error. A data length of 0xFFFFFFFF, or a
referred-to count field of 5 or 6, cannot be skipped: the parser sets stat_error
and drops the segment stream until a RESYNC.

A symbol dictionary (T.88, section 7.4.2) is decoded by the arithmetic decoder
with TPGDON = 0 and TPGRON = 0. The parser starts a segment's header only
once the previous segment's decode has ended. The dictionary's input symbols
are the exports of its referred-to segments, in the order listed. An R_I other
than 0 refines the instance.

A dictionary is rejected with stat_error, and skipped by its data length, for
any of the following, which are checked before decoding starts:

- SDHUFF = 1, SDTEMPLATE = 0, or bit 8 of the flags (bitmap coding context used)
  set; the states of an earlier dictionary are not kept
- generic AT pixel with A1Y outside -2 to 0, or A1Y = 0 and A1X >= 0
- refinement AT pixels (SDRTEMPLATE = 0 with SDREFAGG = 1) with RA1Y outside -1 to 0,
  RA1Y = 0 and RA1X >= 0, or RA2X or RA2Y outside -1 to 1
- a referred-to segment that is not a stored dictionary, or more than four of them
- a segment number that a stored dictionary already has
- a data length shorter than the data header
- input plus new symbols over 2048
- SDNUMEXSYMS plus SDNUMNEWSYMS over the free index entries, or no free
  dictionary slot (these also set stat_full)

The checks run in this order, and the first that fails decides, so a dictionary
with too many symbols sets stat_error alone even where it would not fit either.
A dictionary counts as being decoded from the end of its segment header.
The decoder clears its context memories in the 512 clk cycles after reset and
after MBIST, and a dictionary that arrives then waits for the clear.

During decoding, the following also reject the dictionary with stat_error:
a height class over 511 or below 0, more symbols than SDNUMNEWSYMS, an OOB value
where a number is required, a width over SYM_MAX_WIDTH or below 0, a refined
aggregate instance of negative size, wider than SYM_MAX_WIDTH or taller than 511,
more instances than REFAGGNINST, an aggregate
(REFAGGNINST over 1) wider or taller than 256, REFAGGNINST below 1, a symbol ID
that names a symbol not yet decoded, a negative export run length, export runs
that do not add up to the input plus new symbols or export a count other than
SDNUMEXSYMS, and a store
with no room for the next bitmap (which also sets stat_full). A rejected
dictionary leaves nothing behind: its words and index entries are released, no
fetch can find it, and the parser skips the rest of its data. A dictionary with
no input symbols and SDNUMNEWSYMS 0 has no export runs, so it is stored with no
exports where SDNUMEXSYMS is 0 and rejected otherwise.

A dictionary that decodes without error is stored with its segment number once
its last symbol is written. At most 16 dictionaries are stored, with 1024 index
entries and 6144 words of 64 bits between them. A dictionary uses one index
entry for each new symbol and one for each export, and ceil(W * H / 64) words
for each new symbol of W by H pixels. Space is reclaimed only by CLEAR_STORE,
MBIST and reset.

Fetches
-------

A FETCH names a stored dictionary by segment number and one of its exports by
its place in the export order (0 first). Responses come in request order, and at
most four requests are queued; the parser stalls on a fifth.

A response is the bitmap, then two trailer beats. The bitmap is sent row after
row with no padding between rows, 16 pixels a beat, the first pixel in bit 15;
the last beat is filled with zeros. A symbol of W by H pixels takes
ceil(W * H / 16) beats. The trailer is:

====  ==========================================================
Beat  out_data
====  ==========================================================
T1    code in bits 15:12, bits 11:10 zero, W in bits 9:0
T2    bits 15:9 zero, H in bits 8:0; out_last is 1
====  ==========================================================

======  ===============================================================================
Code    Meaning
======  ===============================================================================
0       Good; the bitmap precedes the trailer
1       No stored dictionary has this segment number; no bitmap, W = H = 0
2       The export index is not below the dictionary's export count; no bitmap, W = H = 0
3       Cut short by MBIST; the beats sent so far are not a whole bitmap; W and H are
        not defined
4       The dictionary was being decoded when the request came, and was then rejected;
        W = H = 0
======  ===============================================================================

A fetch of a dictionary that is still being decoded waits until its segment
ends, while the rest of the stream is read on. Only one fetch can wait so: any
FETCH behind it holds the stream until the waiting one is answered. A host
therefore sends no further FETCH between a fetch of an unfinished dictionary
and that dictionary's last byte. Fetches of stored dictionaries run while
another dictionary decodes.

With the decoder idle, the first beat leaves the output register at most nine
clk cycles after the request's last byte leaves the input FIFO (crossing rule
above). Between a response's first and last beat, out_valid is low only while
out_ready holds the port.

Output port
-----------

out_clk is clk forwarded, with the same polarity. out_data, out_valid and
out_last are launched by rising clk edges and lag out_clk at the pins by
1.0 to 5.5 ns, so the compositor samples them at the next rising out_clk edge.
Each rising out_clk edge at which out_valid is 1 transfers one beat, whatever
out_ready is at that moment.

out_ready is synchronized into clk. After out_ready falls at the pin, at most six
more beats are transferred; while it stays low, out_valid stays low and no beat
is repeated or lost. out_valid is low during reset.

Status pins
-----------

==========  ===========================================================================
Pin         High while
==========  ===========================================================================
stat_busy   a symbol-dictionary segment is being parsed or decoded, or a CLEAR_STORE waits
stat_fetch  a fetch is queued or its response is being sent
stat_error  an error has occurred since reset or the last CLEAR_ERROR
stat_full   a dictionary was refused for want of space, since reset, MBIST, CLEAR_STORE or
            CLEAR_FULL. A refusal in the clk cycle of a clear wins, and the pin stays high.
==========  ===========================================================================

TAP
---

The TAP follows IEEE 1149.1 in its state machine and in BYPASS and IDCODE. It
has a 4-bit instruction register, which captures 0001 and resets to IDCODE.
There is no boundary-scan register. Data registers are shifted least significant
bit first.

======  =============  ======  ==================================================
IR      Name           Length  Contents
======  =============  ======  ==================================================
0001    IDCODE         32      0x45DD0001; see below
1000    MBIST_CTRL     1       Run request; captures its own value, updates at Update-DR,
                               falls when the run ends, cleared by rst_n and trst_n
1001    MBIST_STATUS   32      Captured at Capture-DR; see below
1111    BYPASS         1       Captures 0
others  BYPASS         1       Captures 0
======  =============  ======  ==================================================

IDCODE:

=======  ============  =========================================================
Bits     Field         Value
=======  ============  =========================================================
31:28    version       4
27:12    part number   0x5DD0
11:1     manufacturer  0x000
0        fixed         1
=======  ============  =========================================================

The version is set in metal. Each of its four bits has a tie-high and a
tie-low cell placed side by side (``u_core.u_tap.u_revision.g_bit[b].u_high``
and ``u_low``), and the bit's net is taken from one of them while the other
drives nothing. A metal-only revision changes the version by moving that one
connection, so that it can be told apart at the TAP.

MBIST_STATUS:

=======  =======================================================================
Bits     Field
=======  =======================================================================
31       done: the last run ended; the fields below are held while it is 1
30       running
29       cleared: set when a run or an abort ends, until rst_n
28:17    fail, one bit for each SRAM: 0 to 5 banks 0 to 5, 6 scratch, 7 index,
         8 and 9 region contexts 0 and 1, 10 and 11 integer contexts 0 and 1
16:0     the last run's length in clk cycles, from the edge that sees the request
         rise to the edge that sets done, quiesce included
=======  =======================================================================

While done is 0, the fail and length fields read 0. An aborted run leaves done at
0 and sets cleared.

MBIST
-----

Writing 1 to MBIST_CTRL starts one run of March C- on every port of all twelve
SRAMs, from the next rising edge of the synchronized request. The request falls
by itself when the TAP sees done, and rst_n and trst_n clear it, so every later
write of 1 starts another run.
Writing 0 aborts a run that is still going. The run first quiesces the
chip: in_ready falls, input not yet parsed is discarded, a running decode is
abandoned, a response in progress ends at once with its trailer (code 3), queued
fetches are dropped without a response, and every stored dictionary is dropped.
Then the test runs at clk speed, single-port SRAMs and port A of two-port SRAMs
first, port B of two-port SRAMs after. When it ends, done is set with the fail
bits and the length, and the chip takes input again as after a reset, with an
empty store. A run takes less than 40,000 clk cycles.

Resets
------

=======  ==========  ========================================================================
Reset    Low for     What it does alone
=======  ==========  ========================================================================
rst_n    100 ns      Clears the clk and in_clk domains: FIFO, parser, decoder, store (every
                     dictionary is lost), fetch queue, output port, status pins, an MBIST
                     run in progress and the MBIST status, which reads zero from the first
                     Capture-DR after the pin rises. A
                     response in progress stops with no trailer. The TAP is kept. The
                     MBIST request is cleared (MBIST_CTRL reads 0) and starts no run; a
                     write of 1 after the reset ends starts one.
trst_n   100 ns      Resets the TAP to Test-Logic-Reset with IDCODE selected and clears the
                     MBIST request. A running MBIST run is aborted: the store stays empty and
                     cleared is set. Otherwise the clk and in_clk domains do not notice.
=======  ==========  ========================================================================

Both are asserted asynchronously and may be applied at any time, with or without
the clocks running. Each is released through a reset synchronizer, so it ends at
the second rising edge of its clock after the pin rises. After rst_n rises,
in_ready rises within four in_clk cycles and the first byte sent at or after
that edge is accepted. After trst_n rises, the TAP stays in Test-Logic-Reset
through the first two rising tck edges whatever TMS is; the first TMS bit that
counts is the one sampled at the third edge, so a host keeps TMS high until
then. TAP reset through TMS (five rising tck edges with TMS high) does the same
as trst_n, without the wait.

Meeting requests
----------------

=========================================  ==============================================================
Case                                       Outcome
=========================================  ==============================================================
Fetch during a decode                      Both go on; a fetch has first claim on the banks while its
                                           two-word prefetch buffer has room, so the response has no
                                           gaps and decode slows slightly
Fetch of the dictionary being decoded      Waits until the segment ends; code 0 or 4
Fetch of a symbol being replaced           Cannot happen: stored bitmaps change only at CLEAR_STORE,
                                           MBIST and reset
CLEAR_STORE during a fetch or a decode     Waits until both have ended, then clears
Fetch behind a waiting CLEAR_STORE         Answered as from an empty store: code 1, code 4 for a
                                           dictionary that the clear drops after its decode, and as
                                           usual for a dictionary whose segment header follows the
                                           clear
CLEAR_ERROR or RESYNC during a fetch       Acts at once; the fetch is not affected
RESYNC during a decode                     The decode is abandoned; a fetch waiting on it ends with code 4
MBIST start during a decode or a fetch     See MBIST: the decode is abandoned, the response ends with
                                           code 3, the store is emptied
TAP reset during MBIST                     The run is aborted; the store stays empty
rst_n during MBIST                         The run is aborted; its status reads zero
Two fetches of one symbol                  Served in request order, identically
Bank access by decode, blit and fetch      Order inside the chip is free; only the fetch's gap-free
                                           stream and the decode's results are visible
=========================================  ==============================================================

Measured figures
----------------

The testbench reports these figures, measured at the pins.

=====================  ===========================================================================
Figure                 Definition
=====================  ===========================================================================
row_overhead_cycles    For a dictionary of one generic symbol of SYM_MAX_WIDTH by 128 pixels, sent
                       with no gaps, that does not wrap the context generation: clk cycles with
                       stat_busy high, less W * H, divided by H, rounded up.
                       It counts the segment's fixed costs too, so it bounds the cost of a row
                       change from above.
fetch_latency_cycles   Rising clk edges from the one at which the request's last byte leaves the
                       FIFO (crossing rule) to the one that launches the first beat, with the
                       decoder idle
fetch_gap_cycles       Cycles with out_valid low between a response's first and last beat
                       while out_ready is high at the pin
mbist_cycles           The length field of MBIST_STATUS after a run
=====================  ===========================================================================
