001: first synthesis and the row-buffer width
=============================================

The first synthesis of the whole chip, flattened, at the slow corner with the
functional constraints, was run at SYM_MAX_WIDTH 512 and again at 384 on the
RTL of commit 5cf3b5a. Logic cells are counted without buffers, ties, pads
and macros; the totals include them.

==============  ============  ===========  =========  ==================  =================
SYM_MAX_WIDTH   Total cells   Logic cells  Registers  Cell area (um2)     Synthesis WNS (ns)
==============  ============  ===========  =========  ==================  =================
512             48,558        45,058       8,395      778,054             -2.06 (estimate)
384             45,621        42,419       7,627      718,617             -1.89 (estimate)
==============  ============  ===========  =========  ==================  =================

The cell area column is the synthesis report's total less the twelve macros
(3,044,475 um2) and the 68 pads (979,200 um2). Each 128 pixels of row width cost about 2,600 logic cells and
770 registers, so the row buffers are a smaller share of the logic than the
plan expected: the decoder alone is 29,000 cells at 512, with the context
pipeline, integer decoding and the aggregate procedure, and the parser holds
an 864-flop dictionary table.

The specification estimates 31,000 cells. No width in the allowed range of
384 to 768 comes near it, and 384 comes nearest, so SYM_MAX_WIDTH is 384
from commit 5363fac on. The model and the test cases follow it.

The synthesis WNS is the tool's estimate before placement, with wire load
from the technology LEF; placement (run 002) is the figure that counts.
Both runs stay under the sign-off's size bar. The limits plan 62,000 cells,
twice the specification's estimate of 31,000, and the size check allows 1.5
times the planned cells, so the bar is 93,000 synthesized cells.
