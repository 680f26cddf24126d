Thrush-SDD design plan
======================

Thrush-SDD decodes JBIG2 symbol dictionaries for a printer raster controller.
The host streams dictionary segments, configuration packets and fetch requests
into one 8-bit DDR input port. The chip decodes each dictionary with its MQ
arithmetic decoder, keeps the symbols in six SRAM banks, and streams any
exported symbol to the compositor on a 16-bit SDR output port. It is one IHP
SG13G2 die with 68 pads, 12 SRAMs and about 31,000 cells, clocked at 100 MHz.
What is seen at the pins is specified in "Thrush-SDD interface".

We build one level, the chip, flat. Its top module and sign-off name are
``thrush_sdd``. The top holds the pad cells and ``sdd_core``, and nothing is
hardened below it, and the sign-off timing is flat timing. A hardened block
would not fit the L-shaped core without covering the notch, and the logic is
small enough for one placement.


Data flow
---------

Bytes enter on both edges of ``in_clk`` and cross into ``clk`` through an
asynchronous FIFO. The parser frames packets, reads segment and dictionary
headers, checks them, and hands the arithmetic data of a symbol dictionary to
the decoder three bytes ahead of need. The decoder runs the symbol dictionary
procedure of ITU-T T.88 (section 6.5) with one MQ decision a cycle. Its
context formers take neighbouring pixels from row buffers and from the
aligned reference rows, and its context states live in four two-port SRAMs.
Decoded pixels go to the symbol store, which packs them into the six banks,
or into the scratch bitmap when an aggregate is being built. At the end of a
segment the store writes the dictionary's export list into the index table,
and the parser enters the dictionary in its table of stored dictionaries.

A fetch request passes the parser, which turns the segment number and export
index into an index entry. The fetch unit reads the entry, then the symbol's
words, and sends 16 pixels a cycle to the output port, followed by the two
trailer beats. Fetches run while the next dictionary decodes. They share the
banks with the store, which is why the fetch has first claim on its bank.

On the die the flow runs from west to east: input pads, parser, decode
channel, store channel, fetch, output pads.


Units and modules
-----------------

======================  ===================================================  ==============================================
Unit                    Modules                                              Job
======================  ===================================================  ==============================================
Input port and parser   ``sdd_in_port``, ``sdd_parser``                      DDR capture, FIFO into clk, ``in_ready``,
                                                                             packets, headers and checks, configuration,
                                                                             fetch requests, table of stored dictionaries
Decoder                 ``sdd_dict_ctrl``, ``sdd_mq_decoder``,               MQ decoder, integer procedures (IADH IADW
                        ``sdd_int_decoder``                                  IAEX IAAI IARDX IARDY IARDW IARDH IADT IAFS
                                                                             IADS IARI and IAID), the symbol dictionary
                                                                             procedure
Context formers         ``sdd_ctx_generic``, ``sdd_ctx_refine``,             generic templates 1 to 3, refinement
                        ``sdd_row_buffer``, ``sdd_ref_shifter``,             templates 0 and 1, row buffers of
                        ``sdd_ctx_state``                                    ``SYM_MAX_WIDTH``, reference alignment by
                                                                             RDX, state read-ahead and write-back
Symbol store            ``sdd_store``, ``sdd_blitter``                       allocation, bank arbitration, pixel
                                                                             write-back, reference reads, blits into
                                                                             the scratch, copy-out, export lists
Fetch port              ``sdd_fetch``, ``sdd_out_port``                      request queue, index lookup, prefetch
                                                                             buffer, beat stream, output registers,
                                                                             ``out_ready`` synchronizer and skid buffer
Test                    ``sdd_tap``, ``sdd_mbist``                           IEEE 1149.1 TAP, March sequencer for all
                                                                             twelve SRAMs
Wrappers                ``sdd_sram_1p``, ``sdd_sram_2p``,                    every macro, clock gate and synchronizer
                        ``sdd_clock_gate``, ``sdd_sync``,                    stands behind one of these
                        ``sdd_reset_sync``
Top                     ``sdd_core``, ``thrush_sdd``                         unit instances, status registers, pads
======================  ===================================================  ==============================================

``sdd_dict_ctrl`` is the top of the decoder unit and holds the four context
memories (``u_rctx0``, ``u_rctx1``, ``u_ictx0``, ``u_ictx1``). ``sdd_store`` is
the top of the store unit and holds the eight single-port memories
(``u_bank0`` to ``u_bank5``, ``u_scratch``, ``u_index``), the fetch
(``u_fetch``) and the output port (``u_out_port``). ``sdd_core`` holds
``u_in_port``, ``u_parser``, ``u_dict``, ``u_store``, ``u_tap``, ``u_mbist``
and the reset synchronizers ``u_rst_clk``, ``u_rst_in`` and ``u_rst_tck``.

The chip supports generic templates 1 to 3 and both refinement templates. The
parser rejects Huffman-coded dictionaries (SDHUFF = 1) and generic template 0.
Symbol dictionaries run with TPGDON = 0 and TPGRON = 0, and typical prediction
is not built.


The decode loop
---------------

Context read-ahead
~~~~~~~~~~~~~~~~~~

The context of pixel x+1 contains pixel x, which is decided in the cycle
before. We therefore read the context state two cycles ahead. The word
address is driven in cycle n-2 for the decision of cycle n, the macro samples
it at the end of that cycle, and the wrapper registers the word at the end of
cycle n-1. In cycle n a 4:1 lane mux picks the state and the MQ decoder decides.
The updated word is registered at the end of cycle n and written through port
B at the end of cycle n+1.

Each 32-bit context word holds four 7-bit states (6-bit index and MPS). The
word address comes from context bits that are known two cycles early. The
lane comes from the context former's x-1 and x-2 bits, which read 0 outside
the bitmap. At a row's start and at a symbol's first pixel these bits are
therefore not the last two decisions, which may belong to the previous row or
to an IADW value. Example: a 5-pixel row ``00011`` is followed by pixel (0, 1),
whose lane bits are 0 and 0, not 1 and 1.

The two-port macros have no collision handling. A read of the word that port
B writes at the same edge returns an undefined word. The read of cycle n-2
misses the writes of the decisions made in cycles n-3, n-2 and n-1 (the
first of them collides on the same edge), so a bypass keeps the last three
written words with their macro and word addresses. On an address match the
newest matching word replaces the whole registered word before the lane mux.
A read that collided with a write is then never used. Port B always writes
the whole word, taken from the merged word of the decision cycle.

Mapping of context to memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mapping from context bits to macro, word and lane is chosen per segment
from the template and the AT positions, and is fixed while the segment
decodes.

=================================  ==============  =================================================
Context                            States          Mapping
=================================  ==============  =================================================
GB template 1, GR template 0       8192 (13 bits)  macro ``u_rctx0`` or ``u_rctx1`` from one early
                                                   bit, word from ten early bits, lane from x-1
                                                   and x-2
GB templates 2, 3, GR template 1   1024 (10 bits)  ``u_rctx0``, word from eight early bits, lane as
                                                   above
IAx (12 procedures)                12 x 512        ``u_ictx0``/``u_ictx1``, lane from PREV's two
                                                   low bits
IAID                               up to 2048      ``u_ictx0``/``u_ictx1``, lane from PREV's two
                                                   low bits
=================================  ==============  =================================================

A refinement template holds only one recent pixel of the current row (x-1), so
its second lane bit is another context bit known early. An AT pixel that falls
on x-1 or x-2 duplicates a lane bit. Its value is not known two cycles early,
so its position in the word address is held at 0 for that segment, and the
lane carries it.

The AT range is set by the buffered rows: generic ATY from -2 to 0,
refinement ATY from -1 to 0 in the current bitmap and from -1 to +1 in the
reference, ATX from -128 to 127 within the row for the generic AT pixel and
the refinement pixel in the current bitmap, and RA2X from -1 to 1 for the
refinement pixel in the reference, whose rows hold one pixel beyond each
edge. The parser rejects other
positions, as listed in "Thrush-SDD interface", section Segments.

States start at zero for every dictionary. Clearing the four context memories
takes 512 cycles even with both ports of every macro, which would cost several
cycles a row on small symbols. Bits 31:28 of every context word therefore hold
a 4-bit generation. A word whose generation differs from the current one reads
as four zero states, and every write-back carries the current generation. The
decoder steps the generation at each dictionary's start, and clears all four
memories once when it wraps. After reset the counter starts at the value that
forces that clear before the first dictionary, because the memories then hold
unknown data.

We keep one set of region states and save none at a segment's end. A
dictionary with bit 8 of its flags set (bitmap coding context used) would
need an earlier dictionary's states and decode wrongly without any sign, so
the parser rejects it with stat_error and skips it by its length. Bit 9
(bitmap coding context retained) is ignored, since nothing is kept.

MQ loop and code bytes
~~~~~~~~~~~~~~~~~~~~~~

The interval update, the exchange and the renormalizing shift happen in one
cycle: registered context word, whole-word bypass mux, lane mux, Qe ROM,
A - Qe and compare, decision register. The lane select is the previous
decision itself and comes straight from the decision register. A decision
can consume up to two code bytes (a shift of up to 15 bits), and BYTEIN looks
at the byte after a 0xFF. The parser therefore keeps a three-byte lookahead in front
of the decoder. After the segment's last data byte the decoder reads 0xFF.

Rows
~~~~

Rows take one cycle a pixel. The first contexts of a row hold only pixels
decided a row earlier and lane bits that read 0, so the loop needs no bubble
at a row change. The cycles that a row change costs go to draining the last
pixels of the row and swapping in the next reference row, which is loaded
into a shadow buffer while the current row decodes. The budget is 8 cycles a
row (see Budgets).

Row buffers
~~~~~~~~~~~

The current bitmap is stored in place in three lines of ``SYM_MAX_WIDTH``
bits, and row r lives in line r mod 3. A decided pixel is written once, at its
column, at the issue of the request three pixels after it (the pixel that
release 1.3 pushed into its delay line). Each line is cut into 8-bit groups
with a clock gate each, which opens only when one of its bits is written, so
an issue clocks eight storage registers. A row's end only steps the line
counter, and no stored bit moves.

The context taps are registers. A window holds columns x-3 to x+2 of row y-1,
x-1 to x+2 of row y-2 and the AT pixel. At each issue it is loaded for the
next pixel: the window shifts by one column and takes its newest column from
the lines through a wide multiplexer in front of the register. At a row's
start it takes columns 0 to 2 of the two rows above and the AT pixel of the
new row. The edge masks of the taps (a row above the bitmap, a column outside
it) are registered with the window, so between the tap registers and the context
memories lie only a few gates for each tap.

A tap reads the pixel d places before the issued one in raster order, where d
is set for a bitmap by the tap, the width and the AT position. At d of 4 or
more the pixel is already written, and at d = 4 it is written in the same edge,
so the window takes the written bit itself. At d = 1 to 3 the pixel is still
in the three-place queue of decided pixels, and the tap reads the queue, which
holds 0 for a pixel not yet decided, as release 1.3 did. This happens only in
bitmaps narrower than six pixels and for an AT pixel close behind the issue.
For example, at W = 4 the taps of row y-1 (x-3 to x+2) have d = 7, 6, 5, 4,
3 and 2: four come from the window, the fourth of them written in the edge
that loads it, and two from the queue. The source of every tap is worked out
once, at the bitmap's start.

The four reference rows of ``SYM_MAX_WIDTH`` + 2 bits stay in place too and
change roles (above, level, below, shadow) at a row's end, as before. Only
the loader writes them, a 64-bit chunk at a time, through a clock gate per
16-bit group that opens with its chunk. Their window of three bits per row
shifts at an issue and reads its newest bit from the rows, and at a row's
start it takes positions 0 to 2 of the rows in their new roles. A new row
starts only when the shadow row is complete, so the window never reads a row
that is being loaded.

The gain is in the registers that an issue clocks. The cost is a third line
(release 1.3 needed two lines and a 128-bit history), the per-bit write
enables and the wide read multiplexers. Synthesis of ``sdd_row_buffer`` alone
with the chip's synthesis script gave, at the slow corner:

==================================  ==================  ==================
Figure                              Release 1.3         Release 2.0
                                    (commit 76b3827)    (commit e5ac1d5)
==================================  ==================  ==================
Registers                           2,751               3,111
Storage registers                   2,440               2,696
Storage registers clocked at an     896, and 1,158      8
issue                               more in a
                                    refinement
Window and mask registers clocked   none                26, and 9 more in
at an issue                                             a refinement
Clock gates                         36                  250
Cells                               14,993              19,259
Area (um2)                          262,816             300,572
==================================  ==================  ==================

Every output of the row buffer is the same as release 1.3's at every issue
and in every cycle of its handshakes, which the row-buffer unit testbench
checks against a copy of release 1.3's module. The cycle timing is unchanged.
A refinement row still ends with the two cycles in which release 1.3 brought
its rotating reference rows back in place. They are kept so that the decoder's
cycle counts, and with them the row overhead and the fetch figures of the
bench, stay as released.


Memories
--------

=====================  ==================================  ==========================================
Instances              Macro                               Holds
=====================  ==================================  ==========================================
``u_bank0``..``5``     RM_IHPSG13_1P_1024x64_c2_bm_bist    symbol bitmaps, 6144 words of 64 bits
``u_scratch``          RM_IHPSG13_1P_1024x64_c2_bm_bist    the 256 x 256 aggregate bitmap
``u_index``            RM_IHPSG13_1P_1024x32_c2_bm_bist    1024 index entries
``u_rctx0``, ``1``     RM_IHPSG13_2P_1024x32_c2_bm_bist    generic or refinement states
``u_ictx0``, ``1``     RM_IHPSG13_2P_1024x32_c2_bm_bist    IAx and IAID states
=====================  ==================================  ==========================================

Store words have 13-bit addresses. Bits 12:10 select the bank (0 to 5) and
bits 9:0 the word. A symbol starts on a word and its rows follow each other
bit by bit, with no padding. Pixel k = y * W + x of a W-wide symbol is bit
63 - (k mod 64) of word base + floor(k / 64), with the first pixel in the MSB. A
symbol of W by H pixels takes ceil(W * H / 64) words and may run from one bank
into the next. The bits after its last pixel are not defined, and the fetch
clears them in the last beat.

An index entry is 32 bits:

=======  =====================================
Bits     Field
=======  =====================================
31:19    base word (0 to 6143)
18:9     width (up to ``SYM_MAX_WIDTH``)
8:0      height (up to 511)
=======  =====================================

The decoder rejects a height class over 511 and a width over
``SYM_MAX_WIDTH`` with stat_error, and the fields never wrap.

The scratch holds the aggregate bitmap at four words a row. Row r occupies
words 4r to 4r+3, and column x is bit 63 - (x mod 64) of word 4r + floor(x / 64).

A context word holds lane l in bits 7l+6 to 7l, the state index above the MPS
bit. Bits 31:28 hold the generation described above.

Each wrapper registers the macro's DOUT directly, with nothing in front of the
register, and that register is placed at the macro pins. A_DLY and B_DLY are
tied to 1. Blits use the bit mask. An OR into the scratch writes ones under
a mask of the shifted symbol row, with no read.


Symbol store
------------

Allocation
~~~~~~~~~~

The store is append-only. Words and index entries are taken from two
pointers that only move forward, and space is reclaimed only by CLEAR_STORE,
MBIST and reset. The rules are:

* A dictionary with N new symbols and E exports takes N + E index entries,
  checked against the free entries before decoding starts. New symbol j gets
  entry base + j, and export k gets entry base + N + k.
* Each new symbol of W by H pixels takes ceil(W * H / 64) words when it is
  allocated. If they do not fit, the dictionary is rejected and stat_full is
  set.
* At most 16 dictionaries are stored, one slot each in the parser's table.
* A rejected or abandoned dictionary rolls both pointers back to where its
  segment began. Nothing else is ever released.

At a segment's end the store copies the index entry of every export, in export
order, to entries base + N onward. A re-exported input symbol thus gets an
alias entry that points at its existing bitmap. The parser's table holds the
segment number, the first export entry (base + N) and the export count. A
fetch finds its entry with one add. For an IAID lookup, a symbol number below
SDNUMINSYMS selects a referred dictionary by its running count and adds the
offset to that dictionary's first entry. A higher number, less SDNUMINSYMS,
is added to base.
Because bitmaps never move or change while a dictionary is stored, a fetch can
never read a symbol that is being replaced.

Bank arbitration
~~~~~~~~~~~~~~~~

The fetch streams one 64-bit word every four cycles from a prefetch buffer of
two words; a word takes four cycles to send and the next arrives three
cycles after it is asked for, so two are enough. Blits, copy-out and
reference loads use a bank one word a cycle in bursts. The fetch has first
claim on the banks whenever its buffer has room, and its read is granted in
the cycle it asks. It takes at most one slot in four on average, and the store keeps the
other three. Among the store's own requests, pixel write-back goes first
(the decoder's pixel stream has no back-pressure), then reference reads, then
blits and copy-out, which simply stall. The pixel sink holds a second word,
so a full word can wait out the fetch's claim while the next one fills. The order of bank accesses inside the
chip is not visible at the pins.

Aggregates
~~~~~~~~~~

An aggregate (REFAGGNINST over 1) is built in the scratch. The decoder starts
it with its box, at most 256 by 256, and the store clears those rows. Each
instance is either ORed in from a stored symbol by the blitter, or decoded by
refinement with its pixels ORed in at its position, clipped to the box. When
the store reports no blit outstanding, the box is copied out into the new
symbol's words. An aggregate wider or taller than 256 is rejected with
stat_error before the first blit, because the scratch would wrap.


Fetch path
----------

With the decoder idle, a fetch goes through these rising clk edges:

====  ============================================================================
Edge  Event
====  ============================================================================
0     the parser takes the request's last byte from the FIFO
1     request registered (``freq_valid``), dictionary slot found, entry computed
2     index macro samples the entry address
3     index word in the wrapper's register
4     bank macro samples the symbol's first word address
5     bank word in the wrapper's register
6     word in the prefetch buffer
7     first beat in the output register (``out_valid`` 1 at the pin)
8, 9  spare for wire pipeline stages that the layout may need
====  ============================================================================

When its queue is empty the fetch reads the index straight from the parser's
request register, which keeps the first beat at edge 7. A word gives four
beats. The last bitmap beat is cleared beyond the symbol's last pixel, and
two trailer beats end every response. A failed fetch sends only the trailer,
and an MBIST start ends a response at once with code 3. The codes and the
beat format are in "Thrush-SDD interface", section Fetches.

A fetch of a dictionary that is still being decoded waits in the queue until
its segment ends. It then succeeds with code 0, or sends code 4 if the
dictionary was rejected or abandoned. Fetches behind it wait too.

Output port
~~~~~~~~~~~

``out_ready`` passes a two-flop synchronizer whose second stage enables the
output register directly. While the synchronized ``out_ready`` is low,
``out_valid`` is 0 and a beat offered in that time waits in a one-beat skid
buffer. Every rising ``out_clk`` edge with ``out_valid`` high transfers exactly
one beat. After ``out_ready`` falls at the pin, the beat already launched is
taken, the first synchronizer stage may need one more edge when it goes
metastable, and the second stage stops the register on the edge after that,
so at most four beats follow the fall. "Thrush-SDD interface" allows six.
After ``out_ready`` rises again, ``out_valid`` returns two to three edges
later.

``out_clk`` is taken from the clock tree next to the output registers and
leaves through the same pad type as the data. The output registers stand next
to their pads with nothing between register and pad.


Internal interfaces
-------------------

Conventions
~~~~~~~~~~~

All modules are SystemVerilog, one module per file named after it, on the
rising edge of ``clk`` with an active-low asynchronous reset ``rst_n`` that
comes from a reset synchronizer, unless stated. Datapath registers need no
reset, and every control register has one. There are no latches, no initial
blocks and no ``$display`` in the RTL, and assertions are welcome. A pulse is
one clk cycle wide, and a valid/ready pair transfers when both are 1 at a
rising edge. ``SYM_MAX_WIDTH`` is passed down from the top to every module
that sizes a row buffer, and constants come from ``sdd_pkg``.

SRAM wrappers
~~~~~~~~~~~~~

A request (``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``) driven in
cycle k is sampled by the macro at the end of cycle k. The read word is in
``dout`` from the end of cycle k+1 and can be used in cycle k+2, and it
stays until the next read. A write needs ``men`` and ``wen`` at 1, and ``bm``
selects the bits written (1 writes). The wrappers hold functional ``men`` low
while BIST runs and in the cycle on either side of a BIST_EN change, and an
assertion in each wrapper checks that rule at the macro pins. Functional
logic must also stop all memory access while ``quiesce`` is 1.

Parser to decoder
~~~~~~~~~~~~~~~~~

=========================================  =====  ===========================================================
Signal                                     Width  Meaning
=========================================  =====  ===========================================================
``dec_start``                              1      pulse, starts a dictionary, the fields below hold until
                                                  ``dec_done`` or ``dec_abort``
``dec_refagg``, ``dec_rtemplate``          1      SDREFAGG, SDRTEMPLATE
``dec_template``                           2      SDTEMPLATE, 1 to 3
``dec_at_x``, ``dec_at_y``                 8      generic AT pixel, signed, range already checked
``dec_rat_x1`` .. ``dec_rat_y2``           8      refinement AT pixels, signed, used when SDRTEMPLATE = 0
``dec_num_new``, ``dec_num_ex``            12     SDNUMNEWSYMS, SDNUMEXSYMS
``dec_in_first0..3``                       10     first entry of referred dictionary 0 to 3, in referred order
``dec_in_count0..3``                       12     its export count, 0 for an unused slot
``dec_in_total``                           12     SDNUMINSYMS
``cb_valid``, ``cb_data`` / ``cb_ready``   1, 8   code bytes of the arithmetic data
``cb_end``                                 1      level, every data byte delivered (0xFF follows)
``dec_abort``                              1      pulse, RESYNC or quiesce, the decoder tells the store and
                                                  is idle within 4 cycles, with no ``dec_done``
``dec_done``, ``dec_ok``, ``dec_full``     1      decoder outputs: end pulse, stored, refused for space
``dec_first_entry``                        10     with ``dec_ok``: entry of export 0
``dec_export_count``                       12     with ``dec_ok``: number of exports
``dec_busy``                               1      decoder output, level
=========================================  =====  ===========================================================

After ``dec_done`` the parser skips the rest of the segment by its length and,
when ``dec_ok`` is set, enters the segment number, first entry and count in
its table. ``dec_full`` sets stat_full and stat_error.

Decoder and store
~~~~~~~~~~~~~~~~~

===============================================================  =====  ======================================================
Signal                                                           Dir    Meaning
===============================================================  =====  ======================================================
``seg_begin`` with ``seg_num_new``, ``seg_num_ex``               D>S    pulse, a segment starts
``seg_begin_done``, ``seg_begin_ok``, ``seg_entry_base``         S>D    pulse, ok when N + E entries are free
``seg_abort``                                                    D>S    pulse, roll back to ``seg_begin``
``sym_alloc`` with ``sym_w``, ``sym_h``, ``sym_entry``           D>S    allocate the words, write the entry, make this
                                                                        symbol the pixel sink
``sym_alloc_done``, ``sym_alloc_ok``                             S>D    pulse, not ok when the store is full
``px_valid``, ``px_data``                                        D>S    at most one pixel a cycle in raster order, never
                                                                        refused, none after an abort or a rejection
``sink_idle``                                                    S>D    level, every pixel and copy-out is in memory
``idx_rd_valid``, ``idx_rd_entry`` / ``idx_rd_ready``            D>S    read an index entry, data returns in order on
                                                                        ``idx_rd_rvalid``, ``idx_rd_data``
``word_rd_valid``, ``word_rd_addr`` / ``word_rd_ready``          D>S    read a store word for reference rows, data
                                                                        returns in order on ``word_rd_rvalid``,
                                                                        ``word_rd_data``, also through a stop
``agg_begin``, ``agg_w``, ``agg_h`` / ``agg_ready``              D>S    start an aggregate box of 1 to 256 each way
``blit_sym_valid``, ``blit_entry``, ``blit_s``, ``blit_t`` /     D>S    OR a stored symbol into the scratch at (s, t),
``blit_sym_ready``                                                      signed, clipped
``blit_px_valid``, ``blit_px_s``, ``blit_px_t``, ``blit_px_w``,  D>S    make the scratch the sink for the next w x h
``blit_px_h`` / ``blit_px_ready``                                       pixels, ORed in at (s, t)
``copy_out_valid`` / ``copy_out_ready``                          D>S    copy the box into the current symbol
``agg_idle``                                                     S>D    level, no blit or copy-out outstanding
``exp_valid``, ``exp_src_entry`` / ``exp_ready``                 D>S    append one export entry
``exp_done``                                                     D>S    pulse after the last export
``seg_commit_done``, ``seg_first_entry``                         S>D    pulse, exports written, pointers committed
===============================================================  =====  ======================================================

Entries are 10 bits, store word addresses 13 bits, widths 10 bits and heights
9 bits. The decoder keeps this order: ``seg_begin``, then for each new symbol
``sym_alloc`` followed by its pixels, or by ``agg_begin``, blits and refined
pixel streams, a wait for ``agg_idle`` and ``copy_out``. Before a new symbol
is used as a reference it waits for ``sink_idle``. At the end it sends every
export and ``exp_done``, waits for ``seg_commit_done``, and then gives
``dec_done``.

Parser and store
~~~~~~~~~~~~~~~~

======================================================  =====  ==========================================================
Signal                                                  Dir    Meaning
======================================================  =====  ==========================================================
``freq_valid``, ``freq_code``, ``freq_entry``           P>S    a fetch, code 0 reads the entry, codes 1, 2 and 4 send
                                                               only the trailer
``freq_ready``                                          S>P    the four-deep queue has room
``fetch_busy``                                          S>P    level, queue not empty or response in progress
``store_clear``                                         P>S    pulse, CLEAR_STORE (issued with the decoder idle and
                                                               ``fetch_busy`` low) or the end of MBIST
======================================================  =====  ==========================================================

Quiesce
~~~~~~~

``sdd_mbist`` drives ``quiesce`` to the parser, decoder, store and input port
(which synchronizes it into ``in_clk``). When it rises, the parser drops its
state, discards bytes and pulses ``dec_abort``, the decoder goes idle, and the
store stops every SRAM access within two cycles, ends a response in progress
with its trailer (code 3, which needs no SRAM) and drops queued fetches. The
sequencer raises ``bist_en`` eight cycles after ``quiesce`` and drops
``quiesce`` four cycles after ``bist_en`` falls. Just before that it pulses
``mbist_clear``, and the parser clears its table and passes it on to the store
as ``store_clear``.

BIST bundle
~~~~~~~~~~~

The sequencer broadcasts ``bist_en``, ``bist_port``, ``bist_men``, ``bist_wen``,
``bist_addr[9:0]``, ``bist_wdata``, ``bist_check``, ``bist_expect`` and
``bist_clear`` to every wrapper, and each wrapper returns ``bist_fail``. A unit
that owns wrappers passes the bundle through under these names and returns
its fails as a vector ``bist_fail_<unit>``. The fail bits are ordered as in
``sdd_pkg`` and in the MBIST status register.

Status
~~~~~~

``stat_busy`` is the parser's segment in progress, ``dec_busy`` or a waiting
CLEAR_STORE. ``stat_fetch`` is ``fetch_pending`` (a fetch in the parser, waiting
on a dictionary in decode or for room in the queue), ``fetch_busy`` or
``beat_held`` (a beat in the output port's skid buffer), so it stays high until
the response's last beat has left the chip. ``stat_error`` and
``stat_full`` are sticky registers in the parser. Each status pin is driven by
its own register in ``sdd_core``, which the placer puts where its timing leads
(1.4 to 1.9 mm of Manhattan wire from their pads in run 020).


Clocks, resets and crossings
----------------------------

=============  ========  ==================================================================
Clock          Period    Source and use
=============  ========  ==================================================================
``clk``        10 ns     pad on the north edge, the core and every SRAM
``in_clk``     20 ns     forwarded by the host, DDR capture and the FIFO's write side
``tck``        100 ns    TAP only
``out_clk``    10 ns     generated on the output pin from ``clk``
=============  ========  ==================================================================

The three input clocks are mutually asynchronous in func, capture and mbist.
Every crossing goes through ``sdd_sync`` or the FIFO:

======================  ==================  ======================================================================
Crossing                Direction           How
======================  ==================  ======================================================================
input FIFO              in_clk to clk       16 entries of two bytes with valids, Gray pointers through two flops
FIFO read pointer       clk to in_clk       Gray code through two flops, ``in_ready`` needs room for 8 more bytes
overflow                in_clk to clk       toggle through two flops, sets stat_error
quiesce                 clk to in_clk       level through two flops, holds ``in_ready`` low
``out_ready``           pin to clk          two flops, the second enables the output register
MBIST request           tck to clk          level through two flops, edge detected on the clk side
MBIST status            clk to tck          a 3-bit Gray-coded state (zero, running, later run, done,
                                            aborted) through two flops a bit, decoded into done, running and
                                            cleared in the TAP, so that every step changes one bit; fail bits
                                            and length are sampled only while the decoded state is done, and
                                            the sequencer holds them stable meanwhile
======================  ==================  ======================================================================

Resets
~~~~~~

``rst_n`` resets the clk and in_clk domains through one reset synchronizer
each (``u_rst_clk``, ``u_rst_in``). ``trst_n`` resets the tck domain through
``u_rst_tck``, and a TAP reset through TMS does the same. Each reset asserts
asynchronously and releases on the second edge of its clock. Both must be low
for at least 100 ns. Nothing in the reset waits for a clock edge while the
pin is low, so the length only has to cover the pad, the reset tree and the
flops' minimum reset pulse at the slow corner, a few nanoseconds. 100 ns is
ten clk periods and one tck period, well clear of that. The TAP's copies of the
MBIST status are cleared by the clk domain's reset as well as the TAP's, so a
Capture-DR in the first tck cycle after ``rst_n`` rises reads zero without
waiting for the synchronizers.

A reset of one domain alone behaves as follows. No port accepts a transfer
while the logic behind it is in reset.

* ``rst_n`` alone clears the FIFO, parser, decoder, store pointers and table,
  fetch queue, output port, status registers and any MBIST run (its status
  then reads zero). A response in progress stops with no trailer.
  ``in_ready`` and ``out_valid`` are low in reset, and ``in_ready`` rises
  within four in_clk cycles of the release. The TAP is kept; its MBIST
  request is cleared and held at 0 until the reset ends, and the request
  synchronizer and the edge detector come out of reset at 0, so the reset
  starts nothing and every later write of 1 is a rise that starts a run.
* ``trst_n`` alone resets the TAP with IDCODE selected and clears the MBIST
  request. A running MBIST run sees the request fall and aborts through its
  exit. The store stays empty and cleared is set. Otherwise the clk and
  in_clk domains do not notice.
* Both together clear everything above. The SRAM contents are not reset. The
  store pointers make the banks empty, and the context generation forces a
  clear before the first dictionary.

At mode changes:

* An MBIST start during a decode or a fetch goes through the quiesce above.
  The decode is abandoned, the response ends with code 3, queued fetches are
  dropped and the store is emptied.
* A TAP reset during MBIST aborts the run as above.
* A configuration packet during a fetch acts as "Thrush-SDD interface",
  section Meeting requests, gives. CLEAR_ERROR and RESYNC act at once and leave
  the fetch alone, and CLEAR_STORE waits until the decoder is idle and the
  fetch queue is empty.


Clock gates
~~~~~~~~~~~

Release 2.0 clocks most registers through clock gates, to cut decode power
(run 014 found registers and the clock tree at three quarters of the core's
power). Every gate is the wrapper ``sdd_clock_gate`` around the kit's
``sg13g2_slgcp_1``, and ``scan_en`` opens every gate, so that scan shift
reaches every flop. There are two kinds.

A register-group gate (``u_cg_`` instances) serves a group of eight or more
bits that load on one condition, and its enable is that condition. The
group's always block keeps its ``if`` on the same condition, so a gate held
open changes nothing. That is how the proofs of ``make formal`` read the
design, and the unit benches compare each gated unit with an open-gate copy.
The hold arm of that ``if`` never runs with ``scan_en`` low, and coverage
leaves out each such arm whose line text occurs once in its module.

An idle-unit gate (``u_idle_gate``, output ``unit_clk``) stops a whole unit.
The decoder and the blitter have one:

==========  ===============================================  ==============================================
Unit        Idle when all of these hold                      Wakes on
==========  ===============================================  ==============================================
decoder     controller idle and not waiting on an integer,   dec_start, dec_abort, the rise of quiesce,
            no pulse pending, integer and MQ decoders idle,  the store's done strobes, index and word
            context states quiet (no sweep running or due),  grants and returning reads, reset
            row buffer idle, no word returned last cycle
blitter     blit state idle, no symbol active or tail        sink_start, every pixel, aggregate, blit
            pending, no write valid or issued, no step or    and copy-out requests, grants and returning
            scratch write in flight                          reads, quiesce, cancel, reset
==========  ===============================================  ==============================================

Never behind an idle-unit gate are the output port's beat and skid
registers and its synchronizer, every synchronizer and reset synchronizer,
the MBIST sequencer, every SRAM wrapper and every macro's CLK and BIST_CLK.
The decoder's four context-memory wrappers therefore stay on ``clk``, so that
MBIST reaches all twelve SRAMs while the quiesce holds the decoder stopped.
``make check-clock-gating`` proves this on the synthesized and routed
netlists. The wrappers' read data registers load only at the edge after an
access of their port, since the macro's output changes at no other edge.

A gate samples its enable at its own clock pin, which leads its registers by
the gate's delay, so the enable's setup is timed there. In the synthesized
netlist of commit 1747fbf 7,456 of 8,006 registers (93%) sit behind a gate
and 4,584 (57%) behind an idle-unit gate.


Modes
-----

=========  ==============================  ===========  ========  ===================================
Mode       Clocks                          test_mode    scan_en   Use
=========  ==============================  ===========  ========  ===================================
func       clk 100 MHz, in_clk 50 MHz,     0            0         normal operation
           tck 10 MHz
shift      clk and in_clk one 25 MHz       1            timed     scan load and unload
           waveform, tck low
capture    functional clocks               1            0         scan capture
mbist      functional clocks               0            0         March run, MBIST enable held at 1
=========  ==============================  ===========  ========  ===================================

Each mode has its own constraints, and sign-off times every mode at the slow
and fast corners. ``test_mode`` is held by case analysis in every mode, since
the tester changes it only between test sessions, with the clocks stopped.
``scan_en`` is held in func, capture and mbist, but not in shift, because it
changes twice in every pattern (see Scan).


Test
----

Scan
~~~~

Full scan uses eight chains. Scan-in is on ``in_data[7:0]`` (chain i on
``in_data[i]``). The four northern chains end at ``out_data[3:0]`` on the east
edge, and the four southern ones at ``stat_busy``, ``stat_fetch``,
``stat_error`` and ``stat_full`` on the south edge. ``scan_en`` and
``test_mode`` have their own pads. The scan-out muxes, selected by ``scan_en``,
are inserted by the layout flow together with the chains.

Only about 1,100 of the 7,574 scan flops lie in the lower arm, below a third
of the core's height, so four equal chains cannot stay inside it. We therefore
order all flops as one path through the placement, which covers the lower arm
and the south of the upper arm in its first half and the north in its second,
and cut it into eight equal chains. The first four are the southern chains.
The path follows connected regions of flops, round the macros and the notch,
so that each chain is a contiguous stretch of it.

Chains are stitched by placement. Each chain stays in one contiguous region of
the L, no flop-to-flop hop is longer than 500 um, and chain lengths are within
one flop of each other. The following rules keep shift safe when clk and
in_clk share one waveform:

* The falling-edge in_clk flops (the DDR capture of the falling-edge byte) go
  first in their chains, so that no rising-edge flop ever feeds one. The hop
  from the last of them to a rising-edge flop needs no latch, because capture
  follows launch by half a period.
* A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from a
  rising-edge flop of one clock tree to one of another.
* Clock gates (``sg13g2_slgcp_1``) are transparent while ``scan_en`` is 1.
* In test mode the reset synchronizers are bypassed and ``rst_n`` drives the
  resets straight from the pin.
* ``scan_en`` falls after the last shift edge and before the capture pulse,
  and rises again after it. Its network reaches every scan multiplexer, the
  clock gates' test enables and the scan-out muxes, so it is timed as an input
  of the tester clock in shift mode: the tester changes it between 1 and 10 ns
  after a tester clock edge (the budget of the scan-in pins), and the capture
  pulse comes no earlier than the next tester edge. The fall is then a setup
  check against that edge (30 ns at least), and the rise after capture a hold
  check against the capture edge, at the slow and the fast corner.
* The TAP's registers are not scanned. tck is held low in shift, and the
  tester holds ``trst_n`` low through scan. The TAP and its MBIST request
  are then constant.

MBIST
~~~~~

MBIST runs March C- (10 operations a word: w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, r0) on every port of all twelve SRAMs at the core clock. The
single-port macros and port A of the two-port macros run together first,
then port B of the two-port macros. The data backgrounds are all zeros and
all ones, since the bundle carries one data bit. It is started and read back
through the TAP (registers in "Thrush-SDD interface", section TAP).

Each wrapper passes the BIST requests through one pipeline register before
the macro's BIST port and compares its own read data against the expected
value three cycles after the request. CLK and BIST_CLK of each port share one
clock net and keep running in MBIST, because the Liberty times DOUT from CLK.
Entry and exit go through the quiesce, because the macros allow no access in
the cycle before or after BIST_EN changes. The TAP drops the request when it
sees the synchronized done. Every write of 1 thus starts one run.

The run length is 2 x 1024 x 10 = 20,480 cycles of March operations, plus
eight cycles of quiesce before ``bist_en`` and a few of exit, about 20,500
cycles. We budget 20,600, against the limit of 40,000.


Pads
----

========  ==========================================================  ===========
Side      Signal pads (44 in all)                                     Supply pads
========  ==========================================================  ===========
west      ``in_clk``, ``in_data[7:0]``, ``in_valid``, ``in_ready``,   6
          in the lower half
north     ``clk`` and ``rst_n`` facing the spine,                     6
          ``out_data[15:13]`` at the east end
east      ``out_clk``, ``out_valid``, ``out_last``, ``out_ready``,    6
          ``out_data[12:0]``, in the upper two thirds
south     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,             6
          ``test_mode``, ``scan_en``, ``stat_busy``, ``stat_fetch``,
          ``stat_error``, ``stat_full``, west of the notch
========  ==========================================================  ===========

The signal pads count 11 west, 5 north, 17 east and 11 south. The supply pads
are six each of VDD, VSS, IOVDD and IOVSS, and take the places that face the
notch. Every output, ``out_clk`` included, uses ``sg13g2_IOPadOut16mA``. The
board load of 10 pF exceeds that pad's max_capacitance (2.1 pF at the slow
corner) but lies inside its tables. The outside pins are listed as macro
pins in the sign-off configuration with that reason. The busiest side (east,
23 pads of 80 um) uses 1840 um of the 2918 um between the corner cells.


Floorplan
---------

Derived sizes
~~~~~~~~~~~~~

The core area follows from a starting utilization of 54%, counted as cells
and macros over the L. The core is the square of side S with a square notch of
side S/3 cut from its southeast corner. The L is 8/9 of S squared.

======================================  ==========================  ==============================================
Quantity                                Value                       Derivation
======================================  ==========================  ==============================================
1P 1024x64 macro                        0.2639 mm2                  784.48 x 336.46 um, kit LEF
1P 1024x32 macro                        0.1402 mm2                  416.64 x 336.46 um, kit LEF
2P 1024x32 macro                        0.2642 mm2                  685.49 x 385.37 um, kit LEF
Macros                                  3.044 mm2                   7 x 0.2639 + 0.1402 + 4 x 0.2642
Cells                                   0.66 mm2                    estimate before the first synthesis,
                                                                    scan flops included
L area                                  6.86 mm2                    (3.044 + 0.66) / 0.54
Core side S                             2778 um                     sqrt(6.86 mm2 / (8/9))
Notch side                              926 um                      S / 3
Die side                                about 3280 um               S + 500 um (pad cells 180 um, seal ring and
                                                                    spacing about 70 um, each side)
Macros alone                            44% of the L                3.044 / 6.86
======================================  ==========================  ==============================================

All sizes except the macros rest on the cell estimate. Up to RTL freeze the
floorplan derived the side from each synthesis in the same way.

The outline is now frozen. At RTL freeze the synthesized cells (0.712 mm2, and
0.111 mm2 more once 7,628 flops become scan flops) and the macros gave an L of
7.16 mm2 at 54%, so the core side S is 2846.34 um (251 times three rows, so the
notch ends on a row edge) and the notch side 948.78 um. The flow takes S from
its configuration, and a changed synthesis moves only the utilization that the
floorplan prints and the floorplan check judges (54% with 1% either way).
Release 1.0 had a die of 3451.14 um with the core at 302.4 um from the die
edge and no bond pads. From release 1.1 the band around the core holds the
bond pads as well (below): the die side is 3572.10 um (12,759,898 um2), with
the core at 362.88 um from the die edge, and the sign-off holds the die area
to at most 12,760,000 um2 as a goal.

Two sums check the arrangement below. The lower arm's macro row (input column
of 300 um, two 2P macros and a 60 um gap) spans 300 + 2 x 685.49 + 60 = 1731 um,
and must end 100 um short of the notch at 2S/3, so S must be at least 2746 um.
With a smaller cell area than 0.58 mm2 we narrow the input column rather than
the notch clearance. The west column of macros stacks 2 x 336.46 + 336.46 +
2 x 385.37 = 1780 um of height, which leaves about 1000 um for the three
channels and the edge margins.

Die and pad ring
~~~~~~~~~~~~~~~~

The band from the die edge to the core is built outwards-in from the kit's
layout rules ("SG13G2 Layout Rules", section 6.9 Pad Dimensions) and the
kit's seal ring, and is the same on all four sides:

================================  ==========  =================================================
Item                              From edge   Derivation
================================  ==========  =================================================
Seal ring                         0 to 36.4   the kit's seal ring script, spanning the die
Passivation opening, earliest     61.4        Pad.dR: 25 um from the opening to EdgeSeal, as
                                              the kit recommends for wedge bonding
Bond pad metal                    60 to 130   the 70 um bond pad (bondpad_70x70) with its
                                              opening 2.135 um inside its edge, so the metal
                                              may start at 61.4 - 2.135 = 59.3 um; rounded
                                              up to 60 um, the opening starts at 62.135 um,
                                              25.7 um from the seal ring
Pad cells                         130 to 310  180 um cells, abutting their bond pads
Ring band                         310 to 358  at least 48 um (below)
Core                              362.88      the next multiple of the 30.24 um lattice
================================  ==========  =================================================

The ring band holds the core ring and each supply pad's strap. The ring's
two lines take 6 + 10 + 6 + 10 = 32 um outside the core. Where a VDD strap
meets a TopMetal2 ring line it drops to TopMetal1 over a 9 um via stretch
that must start at least 181 um from the pad's outer edge, beyond the pad's
own TopMetal1 rails, and end 5.76 um short of the outer (VSS) line. So the
band needs 32 + 5.76 + 9 + 1 = 47.76 um, 48 um rounded. With the core at
362.88 um it is 52.88 um, and the drop starts at 186.12 um.

The lattice of 30.24 um is a whole number of rows (3.78 um) and sites
(0.48 um), so that the rows and the routing tracks stay on the same grid as
the die. The die side is 2 x 362.88 + 2846.34 = 3572.10 um. The pad cells sit
on the I/O sites 130 um in from the die edge, in the same order and on the
same sides as in release 1.0, spread over the side between the corner cells.

Placement
~~~~~~~~~

::

   y=S  | bank0 R0 | bank1 R0 | bank2 R0 | fetch,  |
        |   store channel: DOUT registers,  | output |
        |   store manager, blitter          | port   |
        | bank3 MX | bank4 MX | bank5 MX |-------    |
        | scratch R0 | index R0 |     TAP, MBIST    |
        |   shifter, reference rows                 |
        |     | rctx0 R0 | rctx1 R0 |               |
        | in  |  decode channel: ctx state,  +------+  y = S/3
        | port|  MQ, int decoder, row buffers|
        |     | ictx0 MX | ictx1 MX |        |  notch (empty)
   y=0  +-----+-----------------------------+
        x=0   300                        2S/3     S

Every macro faces its pins (bottom edge, mirrored where marked MX) into a logic
channel. The gaps between bank0 and bank1, bank3 and bank4, and scratch and
index line up into a 60 um spine from the clk pad to the middle of the L.
Macro gaps are at least 60 um, and no macro comes within 100 um of the notch,
because the macros block Metal1 to Metal4 and the inner corner must stay a
routing channel. The notch holds no rows, cells, macros, signal wires or
straps. Rows are cut at its edges, and the core really is an L.

Spare cells
~~~~~~~~~~~

A fix after tapeout must be possible with new metal masks alone, so spare
gates are spread over the L from the first mask set. The lattice has 10 x 10
points at a pitch of S/10 = 284.6 um, each in the middle of its square, so
that a register lies within about one pitch of Manhattan distance (half a
pitch in x and half in y) of the point of its own square. A cluster needs a
40 x 20 um box that stays 10 um inside the core and 10 um clear of the notch
and of every macro (the macro halo). 44 points have that room where they are.
The macros and the notch cover the other 56, and there the cluster moves to
the nearest free place inside the point's own square, searched on a 4 um
grid, which puts it in the channel beside the macro. With the 44 alone,
registers in the channels between macro rows were up to 705 um from a spare.
With the moved points every register is within about 310 um (the spare check
prints the figure of the final layout). 35 of the 56 squares have a free
place, and the rest lie in the notch or under the macros, so 79 clusters are
placed. That is more than one cluster per 300 x 300 um of standard-cell area
(about 47 for the 4.2 mm2 that the macros leave), because a square that a
macro mostly covers still gets its own cluster in the channel beside it.

Each cluster holds two each of NAND2, NOR2 and INV (``_1`` drive), one each of
A21OI, MUX2, XOR2 and BUF_8, and two scan flops with reset
(``sg13g2_sdfrbpq_1``), with every gate input and both D pins on tie-low
cells. The kit limits fanout to 8, so the 21 tied inputs take three ties, and
a cluster has 15 cells: 1,185 in 79 clusters, 2.7% of the cells. Gate outputs
are left open.

The spare flops are ordinary members of the clk domain. Their clock pins hang
on the clk tree, their resets on the clk domain's reset, their scan enables on
``scan_en``, and the scan stitcher takes them into the nearest chain, so each
chain grows by about 20 flops and the chains stay within one flop of each other. A
metal-only change that uses a spare flop rewires only D and adds loads on Q,
so it adds no clock sink and no register outside the chains.

The clusters are placed after the first global placement, on the rows just
below and at the lattice point, and fixed. Their gates and ties are marked
dont_touch before tie fan-out repair, which would otherwise replace every tie
with its own cell beside each load, and before the repairs that remove
unloaded or redundant cells.


Power grid
----------

Signals route on Metal1 to Metal5. The grid is a TopMetal1/TopMetal2 ring
around the core, TopMetal1 and TopMetal2 straps across it, Metal5 straps over
the rows and across the SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!),
and Metal1 rails along the rows. It is fed by six VDD and six VSS pads. Each
of them has a 30 um strap from its own rail to its ring line: on the east and
west sides one TopMetal2 strap across the upright TopMetal1 ring lines, and on
the north and south sides a TopMetal2 landing that drops to TopMetal1 beside
the pad and crosses under the outer VSS line. The middle of each strap over
its pad's rail is a feed point of the static IR analysis, and the I/O supply
is fed at the bond pins of its own pads. The ring is a full square round the
core's bounding box, so its south and east lines pass between the notch and
the pads, and the straps stop at the notch's edges. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for more than 50 um (the
kit's TM2.bR), the ring included, and we measure that ourselves on the final
layout.

Current density
~~~~~~~~~~~~~~~

The kit rates the current of each metal and via layer for less than 0.01%
failures in 11 years at 105 C ("SG13G2 Process Specification", section 2.15
Maximum Current Densities, with note A.v), and the technology LEF carries the
same figures. Our specification asks for 125 C, so we hold every grid wire
and via array at or below half of the rated limit, with the currents of the
static IR analysis at the 1.32 V fast corner times 1.25. ``check-via-current``
judges this on the final layout.

The half comes from Black's equation, MTTF = A J^-n exp(Ea/kT). At equal
lifetime, going from 105 C (378.15 K) to 125 C (398.15 K) scales the allowed
current density by::

   J(125 C) / J(105 C) = exp(-(Ea / n k) (1/378.15 K - 1/398.15 K))

The kit's documents give neither the activation energy Ea nor the current
exponent n. We assume Ea = 0.9 eV and n = 2, values from the published
literature for aluminium interconnect. Other values show how much the factor
depends on them:

=======  ===  ====================
Ea       n    J(125 C) / J(105 C)
=======  ===  ====================
0.9 eV   2    0.4997
0.9 eV   1    0.2497
0.7 eV   2    0.583
0.7 eV   1    0.340
=======  ===  ====================

We round 0.4997 up to one half, which is 0.05% more lenient than the stated
case. That is small against the assumption itself, since 0.01 eV of Ea moves
the factor by about 0.8%. With n = 1 the factor would be about a quarter, and
half the rated limit would not cover it.

Every via array of the pad straps has at least two rows and two columns of
cuts. Where a core strap's own via splits a landing, a
piece with room for only one row is left out. In run 011 the current check
gave the analysis' vias at such a sliver to the larger array beside it, which
was nearer by its centre, and bounded the sliver with the whole strap's
current. In run 011 that bound put the one-row, 5-cut piece of
the west VDD landing at 90% of the rated limit, while the landing's 55 cuts
together carry about 8%.


Budgets
-------

=========================  =================================  ================================================
Budget                     Figure                             Checked by
=========================  =================================  ================================================
SRAM read path             about 1.1 ns of wire, plus 0.5 ns  sign-off timing, every DOUT path
                           of early SRAM clock
MQ loop                    about 9.2 ns, one cycle            sign-off timing
Placed timing              func WNS no worse than -0.5 ns     flow through global placement
                           at the slow corner
Row overhead               at most 8 cycles a row             bench run test=fetch_rowover (row_overhead_cycles)
Fetch latency              at most 9 cycles, decoder idle     bench run test=fetch_rowover (fetch_latency_cycles)
Fetch stream               0 idle cycles while out_ready      bench runs test=fetch_rowover and test=workload
                           allows                             (fetch_gap_cycles)
MBIST                      under 40,000 cycles                bench run test=mbist and the routed-netlist run
                                                              (mbist_cycles)
Static IR drop             1.6% per rail at the load          power and IR of both loads
Hold buffers               under 8% of cell area              hold-buffer area script
Status pins                zero external budget against clk   sign-off timing of stat_*
=========================  =================================  ================================================

The figures are worked out as follows.

SRAM read path
  The period is 10 ns and setup uncertainty takes 0.3 ns. The slowest
  clock-to-output at the slow corner is 7.7 ns (the two-port macros give 7.41
  to 7.71 ns), and 5% OCV makes it 8.09 ns. The DOUT register is a scan flop
  whose setup with the macro's output slew is about 0.4 ns. That leaves
  10 - 0.3 - 8.09 - 0.4 = 1.2 ns, about 1.1 ns once OCV on the unshared clock
  branches is counted, for the wire to the register. Because address and data
  inputs have a negative setup time, the SRAM clock pins are taken about
  0.5 ns earlier than the registers', which moves 0.5 ns of slack onto the
  read path. Each SRAM hangs on a tap of its own, driven from the tree net
  nearest that aim with fewer than two taps; in run 020 the taps came 0.17 ns
  behind to 0.63 ns ahead of the registers in the clock tree stage's
  estimate, and every SRAM path meets its timing.

MQ loop
  10 ns less 0.3 ns uncertainty is 9.7 ns, and the 5% OCV derate takes about
  0.5 ns of it, so 9.7 / 1.05 = 9.2 ns remain from the clock pin of the word
  register to the D pin of the decision register. After about 0.4 ns of
  clock-to-output and 0.2 ns of setup, some 8.6 ns are left for the bypass
  mux, lane mux, Qe ROM, subtract, compare and renormalizing shift.

Placed timing
  Before clock tree synthesis the SRAM clocks are ideal, and the read paths lack
  the 0.5 ns of early clock that the tree will give them. A placed WNS of
  -0.5 ns is the most that the tree can recover on those paths. It is
  measured with scan flops, clock gates, OCV and uncertainty in.

Row overhead
  The loop needs no bubble at a row change (see Rows). We expect about two
  cycles a row for the row-buffer rotation and the reference swap. The
  measured figure divides the whole segment's extra cycles by the rows, so the
  fixed costs (header, IADH, IADW, IAEX, export list, commit) must fit in the
  rest. Example: a 384 by 128 symbol leaves 6 x 128 = 768 cycles for them, and
  a full clear of the context memories (512 cycles) would take most of that.
  That is why the states carry a generation.

Clock-tree transition
  The constraints limit every clock-path pin to 0.3 ns. The library samples
  input transitions at 0.0186, 0.0966, 0.174, 0.3294 and 0.6408 ns at the slow
  corner, so a clock edge of 0.3 ns or less keeps every tree cell's delay
  inside the closely sampled part of its tables, and 0.3 ns is 6% of the
  5 ns high phase at 100 MHz. Run 008 had register clock pins at up to
  0.095 ns but a few tree buffers at up to 0.47 ns (a small buffer driving a
  long branch), so the clock tree stage now upsizes such drivers until the
  estimated slew is under 80% of the limit, and the ECO stage holds the routed
  clock nets to 90%. A tree net takes at most two taps (the buffers that hang
  the SRAMs, the status registers and out_clk on the tree): run 018 hung six
  on one net of 3.46 mm and read 0.46 ns at their inputs, run 020 0.237 ns
  at worst. An own check reads the slew at every clock-tree pin at
  each corner and mode of the final layout.

Fetch latency
  The fetch path table uses edges 0 to 7, a latency of 7 cycles. Edges 8
  and 9 are the margin for up to two wire pipeline stages if the layout needs
  them.

Fetch stream
  A word lasts four beats. The fetch asks for a word as soon as fewer than
  four are held or in flight, and its request is always granted. A word
  arrives three cycles after it is asked for, while at least three words (12
  beats) are still buffered. The buffer therefore never runs dry while
  ``out_ready`` allows.

MBIST
  2 x 10,240 March cycles plus quiesce and exit, about 20,500, budgeted at
  20,600, against 40,000.

Static IR drop
  The limit is 2% per rail at 1.25 times the worse of the two loads. Static
  drop is linear in current, so this is 2% / 1.25 = 1.6% at the load itself,
  19.2 mV at the nominal 1.2 V. The loads are sustained decode with a
  streaming fetch, and all twelve SRAMs under BIST at once. The first half of
  the March run, with all twelve macros active each cycle (about 12 x 110 pJ a
  cycle by our estimate, so some 130 mW), is probably the worse. Both are
  analysed, the decode load with the activity of bench run test=workload.

Hold buffers
  8% of the estimated 0.66 mm2 of cells is 0.053 mm2, about 3,200 delay cells
  of the size of ``sg13g2_dlygate4sd3_1`` (16.3 um2). The main users are the
  output port, whose data must lag ``out_clk`` by at least 1.0 ns at the pins
  at the fast corner while both leave through identical pads, and the scan
  hops between clock trees.

Status pins
  The host samples them asynchronously, so they carry a zero external budget
  against clk. Their path is the clk pad and tree, 0.4 ns of clock-to-output,
  up to 1.8 mm of wire and 4.6 ns of the 16 mA pad into 10 pF at the slow
  corner, against 9.7 ns. The tree takes 2.8 to 4.2 ns there (run 020), so a
  status register at the end of a deep leaf misses (by 0.115 ns in run 018's
  third build, at 4.28 ns). The clock tree stage therefore hangs the four
  status registers' clock pins on taps of their own, 0.15 ns ahead of the
  registers' mean: they are registers on port paths too, which the sign-off
  holds within 0.5 ns of their mean. With the output port's 4.5 ns output
  delay they would miss by well over a nanosecond.


Row-buffer width
----------------

``SYM_MAX_WIDTH`` sets the row buffers. We planned 512 pixels, and anything
from 384 to 768 is allowed; the rule was to take the width whose first full
synthesis comes nearest the estimate of 31,000 cells.

===================  ===========  ===============  ============
``SYM_MAX_WIDTH``    Logic cells  Cell area (um2)  Run
===================  ===========  ===============  ============
512                  45,058       778,054          001
384                  42,419       718,617          001
===================  ===========  ===============  ============

Each 128 pixels cost about 2,600 logic cells, so the row buffers are a
smaller share of the logic than we expected; the context pipeline, the
integer and aggregate procedures and the dictionary table make up most of the
rest. No allowed width reaches the estimate, and 384 comes nearest, so the
chip is built at 384. Logic cells leave out buffers, ties, pads and macros.


Sign-off
--------

The installed ``signoff`` command is the project's sign-off. It judges
function, logic, timing, layout and decks against the locked limits in all
four modes at the slow and fast corners. Our own short scripts cover what it
does not measure, and ``make signoff`` runs them after it:

==========================================  =====================================
Check                                       Target or script
==========================================  =====================================
Scan shift through every chain, routed      ``scan-sim`` on ``final.v``
Reset from X, no control output unknown     ``xcheck-netlist`` on ``final.v``
MBIST of all SRAMs from the TAP, routed     ``mbist-sim`` on ``final.v``
Utilization, keep-outs, chain lengths       ``check-floorplan``
Hold-buffer area against cell area          ``check-hold``
TopMetal2 spacing (TM2.bR) on the GDS       ``check-tm2-gds``
Feed points of the IR analysis              ``check-feeds``
Power and IR of the other load              ``power-other``
Slew at every clock-tree pin, each mode     ``check-clock-slew``
and corner, against the clock-path limit
Current per cut of every supply via array   ``check-via-current``
Hand-off views read back (LEF, netlist,     ``check-handoff``
timing models against flat timing)
==========================================  =====================================

The chip is flat, so the sign-off's own timing is already flat across the
top and ``sdd_core``. The constraints limit clock-path transitions to 0.3 ns,
which this timer does not report, so our own check reads the slew at every
clock-tree pin. The sign-off does not judge current density, so our own
check bounds the current per cut of each supply via array from its static
analysis.

A check that cannot run counts as failed, and every miss stays listed with its
figure until it is fixed.


RTL freeze
----------

The RTL is frozen at commit 07801b1, the decoder's fix for a RESYNC that
lands while the store acknowledges a segment (item F1 of the design review).
Any later change to rtl/ needs a reason from a sign-off report, a review item
or a failing test, named in its commit.

For release 1.2 the RTL changed after the freeze in two places: the revision
wrapper (sdd_revision), which gives IDCODE bits 31:28 from a tie-high and
tie-low pair for each bit, and the package, which now writes the IDCODE as
REVISION and IDCODE_PART. A metal-only revision must be told apart at the TAP,
and release 1.2 is a new mask set, so it reads version 2. The function is
otherwise unchanged. The freeze moves to the commit that adds the revision
wrapper, 46f638b.

For release 1.3 the RTL changed once more after the freeze. The parser's
sticky ``stat_full`` had no clear of its own: only CLEAR_STORE cleared it,
which drops every stored dictionary, while ``stat_error`` has CLEAR_ERROR. A
host that keeps its store could therefore not re-arm ``stat_full`` after a
refusal for want of space. CTRL bit 3 becomes CLEAR_FULL, which clears the
flag on its hold term, so that a refusal in the same cycle still sets it, and
the package's REVISION becomes 3. Release 1.3 takes the change as a metal-only
change on release 1.2 (``eco/``). The freeze moves to that commit, 403657c.

For release 2.0 the RTL changed again, for power. Run 014 found registers
and the clock tree at three quarters of the core's power in decode, the row
buffers at 9.7 mW and the parser at 6.7 mW of 50.8 mW, so the row buffers
store their lines in place, register groups and two idle units get clock
gates, and the SRAM wrappers' read data registers load only after an
access (see "Row buffers" and "Clock gates"). The package's REVISION becomes
4. Every run of the chip testbench gives the figures of release 1.3. The
TAP's data register kept no gate, since run 015 found that gate's scan
enable without a budget in shift mode and the TAP draws 0.05 mW. The freeze
moves to that last change, ad8acc6.

Run 016's sign-off then found that its RTL reader took the input port's
FIFO, sixteen entries written from sixteen always blocks behind their own
clock gates, for one memory with sixteen write ports on sixteen clocks, and
left it unmapped. Each entry became a register of its own in a generate
block named ``entries``, so the function and the cells are unchanged. The
freeze moves to that commit, 303d6af.

Release 2.0 was then driven at its pins against the interface documents, and
thirteen faults were found in the RTL: two hangs (a decode abandoned with
reference reads in flight, and a CLEAR_STORE inside a segment with a fetch of
it waiting), stale bitmaps behind an aggregate's copy-out, a reference load
in every generic decode, wrong answers behind a waiting CLEAR_STORE and for a
dictionary with no symbols, header checks out of order or not made (the
duplicate segment number), stat_fetch low while a fetch was pending, a
second MBIST run that would not start, an idle cycle before a cut response's
trailer, symbols wider than 511 pixels at SYM_MAX_WIDTH 768, and the MBIST
status read across its clock crossing. Each mend has a unit test that fails
on the RTL before it (tests/unit/README.rst). The package's REVISION stays 4,
the version of release 2.0. The freeze moved to the last of these changes,
b2b2e75.

One more mend of the same release followed: a write of 1 to MBIST_CTRL after
an rst_n that cut a run started no run, since the request outlasted the reset
and the clk side's edge detector came out of reset as if it were high. rst_n
now clears the request and the detector resets to 0 (see "Resets" above). The
freeze moves to that commit, 54ea100.
