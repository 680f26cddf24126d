#!/usr/bin/env python3
"""Writes the byte streams of the stream testbench: gen_streams.py OUT_DIR [NAME...].

The files take the form of the chip testbench's cases, with one more action, 0x2NN for
NN from 1: an MBIST run started NN - 1 clk cycles after the last byte and aborted by
writing 0. The meta file holds the line count, the beat count and the final stat_error
and stat_full."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from encoder import Aggregate, Dictionary, Generic, Instance, Refined, dictionary_segment  # noqa: E402
from gen_cases import CaseBuilder, SymbolTable, glyphs  # noqa: E402
from jbig2 import Bitmap  # noqa: E402
from sdd_model import CTRL_RESYNC, PKT_NOP, SYM_MAX_WIDTH, SddModel  # noqa: E402

# NOPs between the cut and the RESYNC, one clk cycle each at the parser
DELAYS = range(4)


class Stream(CaseBuilder):
    """A case whose waits are labelled, so that the bench can name the attempt that failed.

    Bytes sent while hidden reach the chip but not the model, which leaves a RESYNC inside
    arithmetic data unspecified. The interface drops such a segment whole, so the stream
    without those bytes gives the expected responses."""

    def __init__(self, name, seed, width=SYM_MAX_WIDTH):
        super().__init__(name, seed)
        self.width = width
        self.labels = []
        self.hidden = False
        self.base = None
        self.primer = None

    def send(self, data):
        for value in data:
            self.actions.append(("byte", value, "hidden") if self.hidden else ("byte", value))

    def wait_for(self, label):
        self.wait()
        self.labels.append(label)

    def finish(self):
        self.actions.append(("end",))
        shown = [action for action in self.actions if action[-1] != "hidden"]
        model = SddModel(sym_max_width=self.width).run(shown)
        responses = [r.response if hasattr(r, "response") else r for r in model.responses]
        assert len(responses) == len(self.expected), (self.name, len(responses), len(self.expected))
        for k, (response, (code, bitmap)) in enumerate(zip(responses, self.expected)):
            assert response.code == code, (self.name, k, response.code, code)
            if code == 0:
                assert response.bitmap == bitmap, (self.name, k, "bitmap differs")
        self.model = model
        return model


def base_dictionaries(b, primed):
    """Dictionary 1 of four generic symbols and, when primed, dictionary 3 of refinements
    of them, which leaves the decoder's reference fields pointing at stored rows. Every
    call sends the same dictionaries. Returns how many were stored."""
    if b.base is None:
        b.base = Dictionary(number=1, template=2, at=(2, -1), classes=[
            glyphs(b.rng, 12, [9, 11]), glyphs(b.rng, 16, [13, 10])])
    b.dictionary(b.base)
    b.fetch_all(1)
    b.wait_for("base dictionary")
    if not primed:
        return 1
    if b.primer is None:
        b.primer = Dictionary(number=3, referred=[1], refagg=1, rtemplate=1, classes=[])
        table = SymbolTable(b.inputs(b.primer))
        b.primer.classes = [[table.refined(b.rng, 2, 13, 16, 0, 0),
                             table.refined(b.rng, 3, 10, 16, 0, 0)]]
    b.dictionary(b.primer)
    b.fetch_all(3)
    b.wait_for("refinements of the base dictionary")
    return 2


def cut_sweep(b, make_victim, label, primed):
    """The victim cut after every byte of its data, RESYNC behind it, then a small
    generic dictionary that must decode and answer its fetch. The store is cleared
    and the base dictionaries sent again before the dictionary slots run out."""
    stored = base_dictionaries(b, primed)
    victim = make_victim(b)
    raw, encoded = dictionary_segment(victim, b.inputs(victim))
    start = len(raw) - len(encoded.data)
    number = 1000
    for cut in range(start + 1, len(raw)):
        for delay in DELAYS:
            if stored == 15:
                b.clear_store()
                stored = base_dictionaries(b, primed)
            b.hidden = True
            b.segment_stream(raw[:cut], chunks=(1, 256))
            b.send([PKT_NOP] * delay)
            b.config(CTRL_RESYNC)
            b.hidden = False
            b.dictionary(Dictionary(number=number, template=2, at=(2, -1),
                                    classes=[glyphs(b.rng, 6, [5, 7])]))
            b.fetch(number, 1)
            b.wait_for("%s cut after byte %d of %d, %d NOPs" % (label, cut, len(raw), delay))
            stored += 1
            number += 1


def mbist_sweep(b, delays):
    """The refinement victim sent whole and abandoned by an MBIST run that starts the
    given number of clk cycles after its last byte, each followed by a small generic
    dictionary and its fetch. The run empties the store, which the model, which has no
    MBIST, sees as the CLEAR_STORE that follows it on both sides."""
    base_dictionaries(b, False)
    victim = refinement_victim(b)
    raw, _ = dictionary_segment(victim, b.inputs(victim))
    number = 1000
    for delay in delays:
        b.hidden = True
        b.segment_stream(raw, chunks=(1, 256))
        # a pause of an in_clk cycle is two clk cycles
        pause = max(0, (delay - 199) // 2)
        if pause:
            b.pause(pause)
        b.actions.append(("mbist", delay - 2 * pause, "hidden"))
        b.hidden = False
        b.wait_for("refinement abandoned by MBIST %d cycles after its last byte" % delay)
        b.clear_store()
        b.dictionary(Dictionary(number=number, template=2, at=(2, -1),
                                classes=[glyphs(b.rng, 6, [5, 7])]))
        b.fetch(number, 1)
        b.wait_for("dictionary behind the MBIST run at %d cycles" % delay)
        base_dictionaries(b, False)
        number += 1


def refinement_victim(b):
    spec = Dictionary(number=2, referred=[1], refagg=1, rtemplate=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    spec.classes = [[table.refined(b.rng, 0, 9, 12, 0, 0), table.refined(b.rng, 1, 12, 12, 1, 0)],
                    [table.refined(b.rng, 2, 13, 16, 0, 1), table.refined(b.rng, 3, 10, 16, -1, 0)]]
    return spec


def generic_victim(b):
    return Dictionary(number=2, template=1, at=(3, -1), classes=[glyphs(b.rng, 14, [18, 15])])


# A refinement dictionary abandoned by RESYNC at every byte, with the reference rows of
# its symbols on their way from the store.
def stream_resync_refine():
    b = Stream("resync_refine", 201)
    b.pause(255)
    b.pause(255)
    cut_sweep(b, refinement_victim, "refinement", False)
    return b


# The same for a generic dictionary behind a refinement dictionary, so that a reference
# load in the generic decode would read stored rows.
def stream_resync_generic():
    b = Stream("resync_generic", 202)
    b.pause(255)
    b.pause(255)
    cut_sweep(b, generic_victim, "generic", True)
    return b


# Aggregates of two instances of a 1 x 1 symbol at opposite corners of a tall box, each
# fetched right behind its dictionary's last byte.
CORNER_BOXES = [(1, 15), (1, 40), (4, 24), (8, 30), (16, 40), (24, 45), (32, 60), (65, 40),
                (100, 60)]


def stream_corner_fetch():
    b = Stream("corner_fetch", 203)
    b.pause(255)
    b.pause(255)
    dot = Bitmap(1, 1)
    dot.rows[0][0] = 1
    b.dictionary(Dictionary(number=1, template=2, at=(2, -1), classes=[[Generic(dot)]]))
    b.wait_for("dot dictionary")
    for number, (width, height) in enumerate(CORNER_BOXES, start=2):
        spec = Dictionary(number=number, referred=[1], refagg=1, rtemplate=1, classes=[])
        table = SymbolTable(b.inputs(spec))
        spec.classes = [[table.add(Aggregate(width, height, [
            Instance(0, 0, 0), Instance(0, width - 1, height - 1)]))]]
        spec.export = [0, 1]
        b.dictionary(spec)
        b.fetch(number, 0)
        b.wait_for("aggregate %d x %d" % (width, height))
    return b


# Symbols wider than 511 pixels, for a build at the largest SYM_MAX_WIDTH that the plan
# allows: generic symbols of three rows, refinements of two rows (REFAGGNINST 1, offsets
# 0, 0) on a reference of the same size for every width from 512 to 768, and 511-wide
# refinements whose reference window reaches column 512.
WIDE = 768


def speckled(rng, width, height):
    """Random pixels at a density of 0.3, with ink in the last column of every row."""
    rows = [bytearray(1 if rng.random() < 0.3 else 0 for _ in range(width)) for _ in range(height)]
    for row in rows:
        row[-1] = 1
    return Bitmap(width, height, rows)


def flipped(rng, bitmap, flips):
    copy = Bitmap(bitmap.width, bitmap.height, [bytearray(row) for row in bitmap.rows])
    for _ in range(flips):
        copy.rows[rng.randrange(bitmap.height)][rng.randrange(bitmap.width)] ^= 1
    return copy


def stream_wide_symbols():
    b = Stream("wide_symbols", 204, WIDE)
    rng = b.rng
    b.pause(255)
    b.pause(255)
    plan = [(3, [562, 644, 700, WIDE])]
    plan += [(2, list(range(first, min(first + 8, WIDE + 1)))) for first in range(512, WIDE + 1, 8)]
    plan += [(2, [511] * 5)]
    number = 1
    for height, widths in plan:
        if number > 12:
            b.clear_store()
            number = 1
        inputs = Dictionary(number=number, template=1, at=(3, -1), classes=[
            [Generic(speckled(rng, width, height)) for width in widths]])
        b.dictionary(inputs)
        b.fetch_all(number)
        if height == 2:
            spec = Dictionary(number=number + 1, referred=[number], refagg=1, rtemplate=1,
                              classes=[], export=[0] * len(widths) + [1] * len(widths))
            table = SymbolTable(b.inputs(spec))
            offsets = [0] * len(widths) if widths[0] != 511 else [-2, -1, 0, 1, 2]
            spec.classes = [[table.add(Refined(k, dx, 0, flipped(rng, table.items[k], 40)))
                             for k, dx in enumerate(offsets)]]
            b.dictionary(spec)
            b.fetch_all(number + 1)
        b.wait_for("%d rows, widths %d to %d" % (height, widths[0], widths[-1]))
        number += 2
    return b


# The refinement dictionary abandoned by an MBIST run instead of RESYNC, at every clk
# cycle of its first 400 after the last byte.
def stream_mbist_refine():
    b = Stream("mbist_refine", 205)
    b.pause(255)
    b.pause(255)
    mbist_sweep(b, range(400))
    return b


# One generic symbol of SYM_MAX_WIDTH by 344 pixels, 2,064 store words, fetched: a response
# of more than 2,048 words, which the chip testbench's cases do not have.
def stream_large_fetch():
    b = Stream("large_fetch", 206)
    rng = b.rng
    b.pause(255)
    b.pause(255)
    rows = [bytearray(1 if rng.random() < 0.02 else 0 for _ in range(SYM_MAX_WIDTH)) for _ in range(344)]
    b.dictionary(Dictionary(number=1, template=1, at=(3, -1), classes=[[Generic(Bitmap(SYM_MAX_WIDTH, 344, rows))]]))
    b.fetch(1, 0)
    b.wait_for("symbol of %d x 344 fetched" % SYM_MAX_WIDTH)
    return b


STREAMS = [stream_resync_refine, stream_resync_generic, stream_corner_fetch, stream_wide_symbols,
           stream_mbist_refine, stream_large_fetch]


def stream_files(b):
    """The three files of a stream as text, and the stream's byte and beat counts."""
    model = b.finish()
    beats = model.beats()
    lines = []
    for action in b.actions:
        kind = action[0]
        if kind == "byte":
            lines.append("%03x" % action[1])
        elif kind == "pause":
            lines.append("%03x" % (0x100 | action[1]))
        elif kind == "wait":
            lines.append("200")
        elif kind == "mbist":
            lines.append("%03x" % (0x200 | (action[1] + 1)))
        else:
            lines.append("3ff")
    meta = [len(lines) - 1, len(beats), model.stat_error, model.stat_full]
    files = {
        b.name + ".in.hex": "".join(line + "\n" for line in lines),
        b.name + ".out.hex": "".join("%05x\n" % beat for beat in beats) + "fffff\n",
        b.name + ".meta.hex": "".join("%08x\n" % value for value in meta),
    }
    return files, sum(1 for action in b.actions if action[0] == "byte"), len(beats)


def main(argv):
    out = argv[1]
    os.makedirs(out, exist_ok=True)
    wanted = set(argv[2:])
    for make in STREAMS:
        name = make.__name__[len("stream_"):]
        if wanted and name not in wanted:
            continue
        b = make()
        files, byte_count, beat_count = stream_files(b)
        for file_name, text in files.items():
            with open(os.path.join(out, file_name), "w") as handle:
                handle.write(text)
        with open(os.path.join(out, name + ".labels"), "w") as handle:
            handle.write("".join(label + "\n" for label in b.labels))
        print("%-16s %6d bytes %6d beats %4d waits" % (name, byte_count, beat_count,
                                                       len(b.labels)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
