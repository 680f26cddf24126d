#!/usr/bin/env python3
"""Writes the testbench cases of Thrush-SDD into tests/cases/."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import shapes  # noqa: E402
from encoder import (Aggregate, Dictionary, Generic, Instance, Refined,  # noqa: E402
                     dictionary_segment, encode_symbol_dictionary, segment_header)
from jbig2 import Bitmap, parse_dictionary_header  # noqa: E402
from sdd_model import (SYM_MAX_WIDTH, CTRL_CLEAR_ERROR, CTRL_CLEAR_STORE, CTRL_RESYNC,  # noqa: E402
                       PKT_CONFIG, PKT_FETCH, PKT_NOP, PKT_SEGMENT, WORDS_PER_BANK, SddModel)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.actions = []
        # exports of the dictionaries that should be stored, as the encoder made them
        self.store = {}
        self.expected = []
        self.encoded = {}
        self.model = None
        # store words in use and the first word of each export, as the store allocates them
        self.words_used = 0
        self.export_bases = {}

    # raw traffic
    def send(self, data):
        for value in data:
            self.actions.append(("byte", value))

    def wait(self):
        self.actions.append(("wait",))

    def pause(self, cycles):
        assert 1 <= cycles <= 255
        self.actions.append(("pause", cycles))

    def segment_packet(self, payload):
        assert 1 <= len(payload) <= 256
        self.send(bytes([PKT_SEGMENT, len(payload) - 1]) + bytes(payload))

    def segment_stream(self, data, chunks=None, after=None):
        """Sends data as SEGMENT packets; after(k, sent) runs behind packet k."""
        position = 0
        k = 0
        while position < len(data):
            if isinstance(chunks, list):
                size = chunks[k] if k < len(chunks) else 256
            elif isinstance(chunks, tuple):
                size = self.rng.randint(*chunks)
            else:
                size = 256
            size = min(size, 256, len(data) - position)
            self.segment_packet(data[position:position + size])
            position += size
            if after is not None:
                after(k, position)
            k += 1

    def fetch(self, number, index, expect=None):
        self.send(bytes([PKT_FETCH]) + number.to_bytes(4, "big") + index.to_bytes(2, "big"))
        if expect is None:
            exports = self.store.get(number)
            if exports is None:
                expect = (1, None)
            elif index < len(exports):
                expect = (0, exports[index])
            else:
                expect = (2, None)
        self.expected.append(expect)

    def fetch_all(self, number):
        for index in range(len(self.store[number])):
            self.fetch(number, index)

    def config(self, value, address=0):
        self.send(bytes([PKT_CONFIG, address, value]))

    def clear_store(self):
        self.config(CTRL_CLEAR_STORE)
        self.store.clear()
        self.export_bases.clear()
        self.words_used = 0

    # dictionaries
    def inputs(self, spec):
        out = []
        for number in spec.referred:
            out.extend(self.store.get(number, []))
        return out

    def dictionary(self, spec, good=True, chunks=(1, 256), after=None):
        inputs = self.inputs(spec)
        raw, encoded = dictionary_segment(spec, inputs)
        if good:
            self.store[spec.number] = encoded.exports
            input_bases = []
            for number in spec.referred:
                input_bases.extend(self.export_bases.get(number, []))
            new_bases = []
            for bitmap in encoded.new_symbols:
                new_bases.append(self.words_used)
                self.words_used += (bitmap.width * bitmap.height + 63) // 64
            flags = spec.export or [0] * len(inputs) + [1] * len(new_bases)
            every = input_bases + new_bases
            self.export_bases[spec.number] = [every[k] for k in range(len(every)) if flags[k]]
        self.encoded[spec.number] = encoded
        self.segment_stream(raw, chunks, after)
        return encoded

    def other_segment(self, number, seg_type, data, referred=(), page_long=False,
                      long_referred=False):
        raw = segment_header(number, seg_type, list(referred), len(data), page_long=page_long,
                             long_referred=long_referred) + bytes(data)
        self.segment_stream(raw, (1, 256))

    # results
    def finish(self):
        self.actions.append(("end",))
        model = SddModel().run(self.actions)
        codes = model.codes()
        responses = [r.response if hasattr(r, "response") else r for r in model.responses]
        assert len(responses) == len(self.expected), (self.name, len(responses),
                                                      len(self.expected))
        for k, (response, (code, bitmap)) in enumerate(zip(responses, self.expected)):
            assert response.code == code, (self.name, k, codes[k], code)
            if code == 0:
                assert response.bitmap == bitmap, (self.name, k, "bitmap differs")
        self.model = model
        return model


def glyphs(rng, height, widths, maker=None):
    maker = maker or shapes.glyph
    return [Generic(maker(rng, width, height)) for width in widths]


# fetch latency: a 64 x 64 symbol fetched with the decoder idle
def case_fetchlat():
    b = CaseBuilder("fetchlat", 101)
    rng = b.rng
    big = shapes.letter(rng, 64, 64)
    spec = Dictionary(number=1, template=1, at=(3, -1),
                      classes=[[Generic(big)], glyphs(rng, 16, [12, 13])])
    b.dictionary(spec)
    b.wait()
    b.fetch(1, 0)
    return b


# row overhead: one generic symbol of the largest width and 128 rows, then its fetch
def case_rowover():
    b = CaseBuilder("rowover", 102)
    rng = b.rng
    page = Bitmap(SYM_MAX_WIDTH, 128)
    for top in range(2, 120, 16):
        strip = shapes.text_line(rng, SYM_MAX_WIDTH - 12, 12)
        for y in range(12):
            page.rows[top + y][4:SYM_MAX_WIDTH - 8] = strip.rows[y]
    shapes.with_solid_rows(page, black=(0, 64, 127), white=(1, 65))
    shapes.with_right_edge(page, rows=set(range(20, 40)))
    spec = Dictionary(number=1, template=1, at=(3, -1), classes=[[Generic(page)]])
    # the decoder clears its context memories for 512 cycles after reset
    b.pause(255)
    b.pause(255)
    b.dictionary(spec)
    b.wait()
    b.fetch(1, 0)
    return b


# a long response: one generic symbol of the largest width and 344 rows, more than 2,048 store
# words, stored and fetched
def case_large_fetch():
    b = CaseBuilder("large_fetch", 113)
    rng = b.rng
    page = Bitmap(SYM_MAX_WIDTH, 344)
    for top in range(3, 330, 14):
        strip = shapes.text_line(rng, SYM_MAX_WIDTH - 10, 10)
        for y in range(10):
            page.rows[top + y][5:SYM_MAX_WIDTH - 5] = strip.rows[y]
    shapes.with_solid_rows(page, black=(0, 343), white=(1,))
    shapes.with_right_edge(page, rows=set(range(100, 140)))
    assert (SYM_MAX_WIDTH * 344 + 63) // 64 > 2048
    spec = Dictionary(number=1, template=1, at=(3, -1), classes=[[Generic(page)]])
    # the decoder clears its context memories for 512 cycles after reset
    b.pause(255)
    b.pause(255)
    b.dictionary(spec)
    b.wait()
    b.fetch(1, 0)
    return b


# generic templates 1 to 3 with AT pixels at the edges of their range
def case_generic():
    b = CaseBuilder("generic", 103)
    rng = b.rng
    plans = [
        # (number, template, AT, header forms, classes)
        (2, 1, (-128, -2), {}, [(1, [1, 8, 3], "speck"), (13, [7, 10, 17, 16], "edge"),
                                (40, [33], "solid")]),
        (300, 1, (127, -1), {"page_long": True}, [(24, [SYM_MAX_WIDTH], "wide"), (9, [5, 11, 1], "edge")]),
        (3, 1, (-1, 0), {}, [(11, [9, 12, 15], "edge"), (3, [21, 2], "glyph")]),
        (4, 1, (-128, 0), {"long_referred": True}, [(18, [19, 23], "glyph")]),
        (70000, 2, (127, -2), {}, [(6, [SYM_MAX_WIDTH], "wide"), (17, [13, 9], "edge")]),
        (70001, 2, (-2, 0), {"page_long": True, "long_referred": True},
         [(20, [19, 21, 23], "edge"), (5, [64, 3], "glyph"), (1, [1], "speck")]),
        (65536, 2, (-1, -1), {}, [(14, [27, 29], "glyph")]),
        (8, 2, (-128, -1), {}, [(12, [15, 31], "stroke")]),
        (9, 3, (-128, 0), {}, [(30, [45, 31], "stroke"), (2, [2, 1], "speck")]),
        (10, 3, (-1, 0), {}, [(25, [40], "stroke"), (12, [61], "edge")]),
        (11, 3, (-2, 0), {}, [(16, [33, 35], "stroke")]),
        (12, 3, (127, -2), {}, [(33, [17], "glyph"), (1, [1, 4], "speck")]),
        (257, 3, (127, -1), {}, [(19, [23, 22], "solid")]),
        # widths around 203, where the row wraps inside the fourth 64-pixel chunk
        (258, 2, (2, -1), {}, [(5, [202, 203, 204], "wide"), (3, [203], "speck")]),
    ]
    previous = None
    for number, template, at, forms, classes in plans:
        built = []
        for height, widths, kind in classes:
            members = []
            for width in widths:
                if kind == "speck":
                    bitmap = shapes.speckle(rng, width, height, 0.5)
                elif kind == "edge":
                    bitmap = shapes.with_right_edge(shapes.glyph(rng, width, height),
                                                    rows=set(range(0, height, 2)))
                elif kind == "solid":
                    bitmap = shapes.with_solid_rows(shapes.glyph(rng, width, height),
                                                    black=(1, height - 2), white=(2,))
                    shapes.with_right_edge(bitmap, rows={0, 1, 3})
                elif kind == "stroke":
                    bitmap = shapes.stroke_edges(rng, width, height)
                elif kind == "wide":
                    bitmap = shapes.text_line(rng, width, height)
                    shapes.with_solid_rows(bitmap, black=(0,), white=(1,))
                    shapes.with_right_edge(bitmap, rows=set(range(2, height, 3)))
                else:
                    bitmap = shapes.glyph(rng, width, height)
                members.append(Generic(bitmap))
            built.append(members)
        spec = Dictionary(number=number, template=template, at=at, classes=built, **forms)

        # fetches of the previous dictionary between this one's packets
        def after(k, sent, previous=previous):
            if previous is not None and k == 0:
                b.fetch(previous, 0)

        b.dictionary(spec, after=after)
        b.fetch_all(number)
        previous = number
    return b


def render_aggregate(width, height, instances, symbols):
    region = Bitmap(width, height)
    for instance in instances:
        image = instance.refine[4] if instance.refine else symbols[instance.ident]
        for y in range(image.height):
            for x in range(image.width):
                px, py = instance.x + x, instance.y + y
                if image.rows[y][x] and 0 <= px < width and 0 <= py < height:
                    region.rows[py][px] = 1
    return region


class SymbolTable:
    """Input symbols followed by the new symbols planned so far, as IDs will see them."""

    def __init__(self, inputs):
        self.items = list(inputs)

    def add(self, symbol):
        if isinstance(symbol, Aggregate):
            bitmap = render_aggregate(symbol.width, symbol.height, symbol.instances, self.items)
        else:
            bitmap = symbol.bitmap
        self.items.append(bitmap)
        return symbol

    def refined(self, rng, ident, width, height, rdx, rdy, flips=4):
        target = shapes.refine_target(rng, self.items[ident], width, height, rdx, rdy, flips)
        return self.add(Refined(ident, rdx, rdy, target))

    def instance(self, rng, ident, x, y, rdw=None, rdh=0, rdx=0, rdy=0, flips=3):
        if rdw is None:
            return Instance(ident, x, y)
        base = self.items[ident]
        target = shapes.refine_target(rng, base, base.width + rdw, base.height + rdh,
                                      (rdw >> 1) + rdx, (rdh >> 1) + rdy, flips)
        return Instance(ident, x, y, (rdw, rdh, rdx, rdy, target))


def generic_classes(rng, plan):
    """plan: list of (height, widths); glyph bitmaps for each."""
    return [glyphs(rng, height, widths) for height, widths in plan]


# refinement dictionaries, REFAGGNINST = 1, templates 0 and 1
def case_refine():
    b = CaseBuilder("refine", 104)
    rng = b.rng
    base = Dictionary(number=20, template=2, at=(2, -1), classes=generic_classes(
        rng, [(16, [12, 14, 10]), (20, [18, 15]), (9, [9]), (10, [200])]))
    b.dictionary(base)
    b.fetch_all(20)

    # inputs re-exported next to new symbols; references to inputs and new symbols
    spec = Dictionary(number=21, referred=[20], refagg=1, rtemplate=0, rat=(-1, -1, -1, -1),
                      classes=[])
    table = SymbolTable(b.inputs(spec))
    spec.classes = [
        [table.refined(rng, 0, 12, 16, 0, 0), table.refined(rng, 2, 11, 16, 1, -1),
         table.refined(rng, 7, 13, 16, -2, 1)],
        [table.refined(rng, 3, 17, 21, 0, 1), table.refined(rng, 8, 20, 21, 3, 0)],
        [table.refined(rng, 6, 200, 10, 0, 0)],
    ]
    spec.export = [0, 1, 0, 1, 0, 0, 1] + [1, 0, 1, 1, 1, 0]
    b.dictionary(spec)
    b.fetch_all(21)

    spec = Dictionary(number=300, referred=[20], refagg=1, rtemplate=1, classes=[],
                      page_long=True)
    table = SymbolTable(b.inputs(spec))
    spec.classes = [
        [table.refined(rng, 1, 14, 16, 0, 0, 6), table.refined(rng, 4, 16, 16, -1, -2)],
        [table.refined(rng, 5, 9, 9, 0, 0), table.refined(rng, 7, 9, 9, 2, 1),
         table.refined(rng, 8, 11, 9, -3, 0)],
        [table.refined(rng, 6, 199, 11, -1, 0, 10)],
    ]
    b.dictionary(spec)
    b.fetch_all(300)

    # refinement AT pixels at the edges of their range; references to re-exported inputs
    plans = [
        (22, [21], (-128, -1, 1, 1)),
        (70000, [21, 300], (127, -1, -1, 1)),
        (301, [300, 20], (-128, 0, 1, -1)),
        (302, [22], (-1, 0, -1, -1)),
    ]
    for number, referred, rat in plans:
        spec = Dictionary(number=number, referred=referred, refagg=1, rtemplate=0, rat=rat,
                          classes=[], long_referred=(number == 301))
        table = SymbolTable(b.inputs(spec))
        count = len(table.items)
        wide = max(range(count), key=lambda k: table.items[k].width)
        tall = [k for k in range(count) if table.items[k].width < 40]
        first, second = tall[0], tall[min(2, len(tall) - 1)]
        w1, h1 = table.items[first].width, table.items[first].height
        spec.classes = [
            [table.refined(rng, first, w1, h1 + 1, 0, 1),
             table.refined(rng, second, w1 + 3, h1 + 1, 1, 0)],
            [table.refined(rng, wide, table.items[wide].width, table.items[wide].height,
                           0, 0, 12)],
            [table.refined(rng, count, w1 + 2, 7, -1, -1),
             table.refined(rng, count + 1, w1 + 1, 7, 0, 0)],
        ]
        b.dictionary(spec)
        b.fetch_all(number)

    # References with ink in every column, shifted by GRREFERENCEDX across a whole
    # chunk of the reference loader, and targets 100 to 102 pixels wide, where the
    # reference rows wrap. Template 0 and template 1 decode the same plan.
    speckled = Dictionary(number=23, template=3, at=(2, -1), classes=[
        [Generic(shapes.speckle(rng, width, 6, 0.5)) for width in (3, 9, 70)]])
    b.dictionary(speckled)
    for number, rtemplate in ((24, 0), (303, 1)):
        spec = Dictionary(number=number, referred=[23], refagg=1, rtemplate=rtemplate,
                          rat=(-1, -1, -1, -1), classes=[])
        table = SymbolTable(b.inputs(spec))
        shifted = [table.refined(rng, k % 2, dx + 12, 6, dx, 0, 2)
                   for k, dx in enumerate(list(range(-3, 4)) + list(range(46, 58)) + [63, 64])]
        wrapped = [table.refined(rng, 2, width, 7, dx, 1, 3)
                   for width, dx in ((100, 30), (101, 0), (101, 31), (102, 32))]
        spec.classes = [shifted, wrapped]
        b.dictionary(spec)
        b.fetch_all(number)
    return b


# aggregates: REFAGGNINST over 1, refined instances, clipping, hidden components
def case_aggregate():
    b = CaseBuilder("aggregate", 105)
    rng = b.rng
    base = Dictionary(number=30, template=3, at=(2, -1), classes=generic_classes(
        rng, [(12, [8, 10, 9]), (14, [11, 7, 12])]))
    base.export = [1, 0, 1, 1, 0, 1]
    b.dictionary(base)
    b.fetch_all(30)

    # four inputs; N0 only a component of N1; runs of 5 off and 2 on export N1 and N2
    spec = Dictionary(number=31, referred=[30], refagg=1, rtemplate=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    n0 = table.refined(rng, 0, 9, 12, 0, 0)
    n1 = table.add(Aggregate(34, 12, [table.instance(rng, 4, 0, 0),
                                      table.instance(rng, 1, 11, 0),
                                      table.instance(rng, 2, 23, 0)]))
    n2 = table.add(Aggregate(30, 12, [table.instance(rng, 3, 1, 0, 2, 0, 0, 0),
                                      table.instance(rng, 0, 16, 0)]))
    spec.classes = [[n0, n1, n2]]
    spec.export = [0, 0, 0, 0, 0, 1, 1]
    b.dictionary(spec)
    b.fetch_all(31)

    # refined instances, instances partly outside the box, several strips, hidden components
    spec = Dictionary(number=32, referred=[31, 30], refagg=1, rtemplate=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    inputs = len(table.items)
    hidden = table.refined(rng, 2, 10, 14, 0, 1)
    word = table.add(Aggregate(60, 14, [
        table.instance(rng, 2, -4, 0), table.instance(rng, 3, 6, 0, 1, 1, 0, -1),
        table.instance(rng, inputs, 18, 0), table.instance(rng, 5, 29, 0, -2, 0, 1, 0),
        table.instance(rng, 0, 52, 0)]))
    lines = table.add(Aggregate(60, 40, [
        table.instance(rng, 0, 2, -5), table.instance(rng, 1, 20, -5),
        table.instance(rng, inputs + 1, 0, 12), table.instance(rng, 2, 5, 30, 3, 2, 0, 0),
        table.instance(rng, 3, 50, 32), table.instance(rng, 4, -10, 20)]))
    spec.classes = [[hidden], [word], [lines]]
    spec.export = [0] * inputs + [0, 1, 1]
    b.dictionary(spec)
    b.fetch_all(32)

    # a 256 x 256 aggregate; strips that move up; overlapping instances
    spec = Dictionary(number=33, referred=[32, 30], refagg=1, rtemplate=0,
                      rat=(-2, -1, 1, 1), classes=[])
    table = SymbolTable(b.inputs(spec))
    count = len(table.items)
    instances = []
    for row in range(9):
        y = 250 - row * 31 if row % 2 else row * 29 - 3
        x = -6 + rng.randrange(10)
        for _ in range(rng.randrange(2, 5)):
            ident = rng.randrange(count)
            refine = rng.random() < 0.3 and table.items[ident].width < 40
            if refine:
                instances.append(table.instance(rng, ident, x, y, rng.randrange(-2, 3),
                                                rng.randrange(-1, 2), rng.randrange(-1, 2),
                                                0))
            else:
                instances.append(table.instance(rng, ident, x, y))
            x += rng.randrange(20, 90)
    page = table.add(Aggregate(256, 256, instances))
    small = table.add(Aggregate(40, 20, [table.instance(rng, count, -100, -100),
                                         table.instance(rng, 0, 30, 15),
                                         table.instance(rng, 1, 10, 2)]))
    spec.classes = [[page], [small]]
    b.dictionary(spec)
    b.fetch_all(33)

    # template 0 with RA pixels at their edges, aggregates of unrefined instances
    spec = Dictionary(number=34, referred=[32, 31], refagg=1, rtemplate=0,
                      rat=(127, -1, -1, 1), classes=[])
    table = SymbolTable(b.inputs(spec))
    count = len(table.items)
    first = table.refined(rng, 0, 60, 14, 0, 0, 8)
    spec.classes = [[first, table.add(Aggregate(70, 14, [table.instance(rng, count, 0, 0),
                                                         table.instance(rng, 3, 62, 1)]))],
                    [table.add(Aggregate(120, 41, [table.instance(rng, 1, 0, 0),
                                                   table.instance(rng, 2, 58, 1),
                                                   table.instance(rng, 0, 20, 27)])),
                     table.refined(rng, count + 2, 121, 41, 1, 0, 12)]]
    b.dictionary(spec)
    b.fetch_all(34)
    return b


def modified_segment(spec, inputs, patch):
    """A dictionary segment whose data is changed by patch(data) before the header is made."""
    _, encoded = dictionary_segment(spec, inputs)
    data = patch(bytearray(encoded.data))
    return segment_header(spec.number, 0, spec.referred, len(data)) + bytes(data)


def tiny(rng, number, referred=(), size=(5, 4), count=1):
    return Dictionary(number=number, referred=list(referred), template=2, at=(2, -1),
                      classes=[glyphs(rng, size[1], [size[0]] * count)])


# every rejection of the interface, each followed by a good dictionary and its fetch
def case_errors():
    b = CaseBuilder("errors", 106)
    rng = b.rng
    serial = [1000]

    recent = []

    def good():
        serial[0] += 1
        b.dictionary(tiny(rng, serial[0], size=(rng.randrange(3, 12), rng.randrange(3, 9)),
                          count=2))
        b.fetch(serial[0], 1)
        recent.append(serial[0])
        return serial[0]

    def clear():
        b.clear_store()
        recent.clear()

    def rejected(spec, chunks=(1, 256), after=None, follow=True):
        b.dictionary(spec, good=False, chunks=chunks, after=after)
        b.wait()
        b.fetch(spec.number, 0)
        if follow:
            good()

    b.dictionary(tiny(rng, 1, count=4, size=(9, 7)))
    b.fetch_all(1)

    # header checks before decoding
    rejected(Dictionary(number=2, classes=generic_classes(rng, [(5, [6])]), extra_flags=0x0001))

    spec = Dictionary(number=3, classes=generic_classes(rng, [(5, [6])]))
    header = segment_header(3, 0, [], 0)
    raw = modified_segment(spec, [], lambda d: bytes([d[0] & 0xF3]) + d[1:4] + bytes(6) + d[4:])
    b.segment_stream(raw, [len(header)] + [256] * 4,
                     lambda k, sent: b.fetch(3, 0, expect=(4, None)) if k == 0 else None)
    b.wait()
    b.fetch(3, 0)
    good()

    rejected(Dictionary(number=4, classes=generic_classes(rng, [(5, [6])]), extra_flags=0x0100))
    for number, at in ((5, (2, -3)), (6, (-3, 1)), (7, (0, 0))):
        rejected(Dictionary(number=number, template=1 + number % 3, at=at,
                            classes=generic_classes(rng, [(5, [6])])))
    clear()
    b.dictionary(tiny(rng, 1, count=4, size=(9, 7)))
    b.fetch_all(1)
    for number, rat in ((8, (-1, -2, -1, -1)), (9, (-1, 1, -1, -1)), (10, (0, 0, -1, -1)),
                        (11, (-1, -1, 0, -2)), (12, (-1, -1, 0, 2)), (14, (-1, -1, 2, 0)),
                        (15, (-1, -1, -2, 0))):
        spec = Dictionary(number=number, referred=[1], refagg=1, rtemplate=0, rat=rat,
                          classes=[])
        table = SymbolTable(b.inputs(spec))
        spec.classes = [[table.refined(rng, 0, 9, 7, 0, 0)]]
        rejected(spec)
    rejected(Dictionary(number=13, referred=[200], classes=generic_classes(rng, [(5, [6])])))
    rejected(Dictionary(number=2000, referred=[1] + recent[-4:],
                        classes=generic_classes(rng, [(5, [6])])))

    # packets and fetches
    b.send([0x07])
    good()
    b.config(0x01, address=0x05)
    good()
    b.fetch(777, 0)
    b.fetch(1, 4)
    b.fetch(1, 0xFFFF)
    good()
    clear()
    b.fetch(1, 0)

    # rejections during decoding
    b.dictionary(tiny(rng, 1, count=4, size=(9, 7)))
    b.fetch_all(1)
    rejected(Dictionary(number=20, classes=[glyphs(rng, 9, [7])] +
                        [[Generic(shapes.speckle(rng, 4, 600, 0.1))]]))
    rejected(Dictionary(number=21, classes=[glyphs(rng, 3, [7, SYM_MAX_WIDTH + 1])]))
    for number, width, height in ((22, 300, 100), (23, 100, 300)):
        spec = Dictionary(number=number, referred=[1], refagg=1, classes=[])
        table = SymbolTable(b.inputs(spec))
        spec.classes = [[table.add(Aggregate(width, height, [table.instance(rng, 0, 0, 0),
                                                             table.instance(rng, 1, 40, 50)]))]]
        rejected(spec)
    spec = Dictionary(number=24, referred=[1], refagg=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    spec.classes = [[table.refined(rng, 0, 9, 7, 0, 0), Aggregate(12, 7, [])]]
    rejected(spec)
    spec = Dictionary(number=25, referred=[1], refagg=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    first = table.refined(rng, 0, 9, 7, 0, 0)
    spec.classes = [[first, Refined(6, 0, 0, shapes.glyph(rng, 9, 7),
                                    reference_bitmap=shapes.glyph(rng, 9, 7))]]
    rejected(spec)
    rejected(Dictionary(number=26, classes=generic_classes(rng, [(5, [6, 7])]),
                        export_runs=[0, 3]))
    rejected(Dictionary(number=27, classes=generic_classes(rng, [(5, [6, 7])]),
                        num_exported=3))

    # the segment stream dropped until RESYNC
    b.segment_stream(segment_header(40, 0, [], 0xFFFFFFFF) + bytes(range(40)), (1, 30))
    b.fetch(1, 2)
    b.config(CTRL_RESYNC)
    good()
    for field in (0xA0, 0xC0):
        b.segment_stream(bytes([0, 0, 0, 41, 0, field]) + bytes(30), (1, 30))
        b.fetch(1, 3)
        b.config(CTRL_RESYNC)
        good()

    # RESYNC inside a dictionary fails the fetch that waits on it
    spec = tiny(rng, 42, count=3)
    raw, _ = dictionary_segment(spec, [])
    header = segment_header(42, 0, [], 0)
    b.segment_stream(raw[:len(header)], (256, 256))
    b.fetch(42, 0, expect=(4, None))
    b.segment_stream(raw[len(header):len(header) + 6], (3, 3))
    b.config(CTRL_RESYNC)
    b.wait()
    b.fetch(42, 0)
    good()
    clear()

    # more than 2048 input and new symbols, with 860 index entries in use
    b.dictionary(Dictionary(number=100, template=3, at=(2, -1),
                            classes=generic_classes(rng, [(4, [4] * 10)])))
    for number in (101, 102, 103):
        spec = Dictionary(number=number, referred=[number - 1] * 4, classes=[])
        spec.export = [1] * len(b.inputs(spec))
        b.dictionary(spec)
    b.fetch(103, 639)
    b.fetch(103, 640)
    rejected(Dictionary(number=104, referred=[103] * 4,
                        classes=generic_classes(rng, [(3, [3])])), follow=False)

    # index entries: 164 free
    rejected(Dictionary(number=105, template=3, at=(2, -1),
                        classes=generic_classes(rng, [(2, [2] * 83)])), follow=False)
    b.dictionary(Dictionary(number=106, template=3, at=(2, -1),
                            classes=generic_classes(rng, [(2, [2] * 80)])))
    b.fetch(106, 79)
    b.dictionary(tiny(rng, 107, count=2))
    b.fetch(107, 1)
    rejected(tiny(rng, 108, count=1), follow=False)
    b.clear_store()
    b.fetch(106, 0)

    # dictionary slots
    for number in range(110, 126):
        b.dictionary(tiny(rng, number, size=(3 + number % 5, 3)))
    b.fetch(125, 0)
    rejected(tiny(rng, 126), follow=False)
    b.clear_store()

    # store words: five 256 x 256 aggregates fit beside the components, the sixth does not
    b.dictionary(Dictionary(number=130, template=1, at=(3, -1),
                            classes=generic_classes(rng, [(16, [16, 16, 16, 16])])))
    spec = Dictionary(number=131, referred=[130], refagg=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    spec.classes = [[table.add(Aggregate(256, 256, [table.instance(rng, k % 4, 20 * k, 9 * k),
                                                    table.instance(rng, (k + 1) % 4, 240, 250)]))
                     for k in range(7)]]
    rejected(spec, follow=False)
    b.clear_store()
    b.fetch(130, 0)

    # clear the error, then segments of other types pass without one
    b.config(CTRL_CLEAR_ERROR)
    b.dictionary(tiny(rng, 140, count=3))
    b.other_segment(141, 48, bytes(19))
    b.other_segment(142, 6, bytes(range(50)), referred=[140], page_long=True)
    b.other_segment(143, 49, b"")
    b.other_segment(70000, 62, bytes(range(7)), referred=[1, 2, 3, 4, 5, 6],
                    long_referred=True)
    b.other_segment(144, 4, bytes(300), referred=[140, 141])
    b.dictionary(tiny(rng, 145, referred=[140], count=2))
    b.fetch_all(140)
    b.fetch_all(145)
    return b


# the error flag stays set to the end
def case_errors_sticky():
    b = CaseBuilder("errors_sticky", 107)
    rng = b.rng
    b.dictionary(tiny(rng, 1, count=3))
    b.send([0x00, 0x00])
    b.fetch(1, 2)
    b.send([0xFF])
    b.config(0x00, address=0x80)
    b.fetch(1, 0)
    return b


def glyph_classes(rng, count, heights, widths):
    sizes = {}
    for _ in range(count):
        sizes.setdefault(rng.choice(heights), []).append(rng.randrange(*widths))
    return [glyphs(rng, height, sizes[height]) for height in sorted(sizes)]


def refinement_plan(rng, table, count, inputs):
    """count single refinements of random inputs, grouped by height."""
    by_height = {}
    for _ in range(count):
        ident = rng.randrange(inputs)
        base = table.items[ident]
        if base.width > 100:
            continue
        height = base.height + rng.randrange(-1, 2)
        by_height.setdefault(height, []).append((ident, base.width + rng.randrange(-1, 3)))
    classes = []
    for height in sorted(by_height):
        members = []
        for ident, width in by_height[height]:
            members.append(table.refined(rng, ident, width, height, rng.randrange(-1, 2),
                                         rng.randrange(-1, 2), rng.randrange(2, 8)))
        classes.append(members)
    return classes


class FetchMixer:
    """Fetches of stored symbols put between the packets of the dictionary being sent;
    most go to the bank that the decoder writes or reads at that point."""

    def __init__(self, builder, rng):
        self.builder = builder
        self.rng = rng
        self.fetched = set()
        # the dictionary whose packets are being sent; a fetch of it would
        # wait and hold the rest of the stream behind it
        self.sending = None

    def candidates(self, banks):
        out = []
        for number, bases in self.builder.export_bases.items():
            if number == self.sending:
                continue
            for index, base in enumerate(bases):
                if base // WORDS_PER_BANK in banks:
                    out.append((number, index))
        return out

    def hook(self, total, first_word, words, source_banks, per_packet=(0, 2)):
        def after(k, sent):
            progress = sent / total
            write_bank = int(first_word + progress * words) // WORDS_PER_BANK
            banks = {write_bank} | set(source_banks)
            pool = self.candidates(banks) or self.candidates(set(range(6)))
            for _ in range(self.rng.randint(*per_packet)):
                if not pool:
                    return
                unseen = [c for c in pool if c not in self.fetched]
                number, index = self.rng.choice(unseen or pool)
                self.fetched.add((number, index))
                self.builder.fetch(number, index)
        return after

    def leftovers(self):
        for number, bases in sorted(self.builder.export_bases.items()):
            for index in range(len(bases)):
                if (number, index) not in self.fetched:
                    self.builder.fetch(number, index)
                    self.fetched.add((number, index))


def send_mixed(b, mixer, spec, chunks=(48, 160), per_packet=(0, 2)):
    """Sends a dictionary with fetches between its packets."""
    raw, encoded = dictionary_segment(spec, b.inputs(spec))
    words = sum((s.width * s.height + 63) // 64 for s in encoded.new_symbols)
    source_banks = set()
    for number in spec.referred:
        source_banks |= {base // WORDS_PER_BANK for base in b.export_bases.get(number, [])}
    after = mixer.hook(len(raw), b.words_used, words, source_banks, per_packet)
    mixer.sending = spec.number
    result = b.dictionary(spec, chunks=chunks, after=after)
    mixer.sending = None
    return result


# sustained decode with fetches streaming beside it
def case_workload():
    b = CaseBuilder("workload", 108)
    rng = b.rng
    mixer = FetchMixer(b, rng)

    spec1 = Dictionary(number=1, template=1, at=(3, -1),
                       classes=glyph_classes(rng, 60, [20, 24, 28, 32, 36, 40], (10, 40)))
    b.dictionary(spec1, chunks=(64, 200))

    classes = glyph_classes(rng, 40, [18, 22, 30, 44], (12, 48))
    classes.append([Generic(shapes.text_line(rng, SYM_MAX_WIDTH, 16)) for _ in range(4)])
    send_mixed(b, mixer, Dictionary(number=2, template=2, at=(-2, -1), classes=classes))

    send_mixed(b, mixer, Dictionary(number=3, template=3, at=(-3, -1),
                                    classes=glyph_classes(rng, 50, [16, 26, 34], (8, 50))))

    # refinements of W1 and W2, and words built from their symbols
    spec = Dictionary(number=4, referred=[1, 2], refagg=1, rtemplate=0, classes=[])
    table = SymbolTable(b.inputs(spec))
    inputs = len(table.items)
    classes = refinement_plan(rng, table, 40, inputs)
    words = []
    for _ in range(8):
        x = 0
        instances = []
        for _ in range(rng.randrange(3, 7)):
            ident = rng.randrange(inputs)
            if table.items[ident].width > 60:
                continue
            instances.append(table.instance(rng, ident, x, rng.randrange(0, 4)))
            x += table.items[ident].width + rng.randrange(1, 5)
        instances.sort(key=lambda i: i.y)
        words.append(table.add(Aggregate(min(max(x, 1), 256), 48, instances)))
    classes.append(words)
    spec.classes = classes
    send_mixed(b, mixer, spec)

    # refined instances and a 256 x 256 page of W3 and W4 symbols
    spec = Dictionary(number=5, referred=[3, 4], refagg=1, rtemplate=1, classes=[])
    table = SymbolTable(b.inputs(spec))
    inputs = len(table.items)
    classes = refinement_plan(rng, table, 20, inputs)
    instances = []
    for row in range(8):
        x = rng.randrange(-8, 8)
        y = row * 32 + rng.randrange(-4, 4)
        while x < 250:
            ident = rng.randrange(inputs)
            base = table.items[ident]
            if base.width > 60:
                continue
            if rng.random() < 0.3:
                instances.append(table.instance(rng, ident, x, y, rng.randrange(-2, 3),
                                                rng.randrange(-1, 2), rng.randrange(-1, 2),
                                                rng.randrange(-1, 2)))
            else:
                instances.append(table.instance(rng, ident, x, y))
            x += base.width + rng.randrange(0, 6)
    classes.append([table.add(Aggregate(256, 256, instances))])
    spec.classes = classes
    send_mixed(b, mixer, spec)

    classes = [[Generic(shapes.text_line(rng, SYM_MAX_WIDTH, 12)) for _ in range(8)]]
    send_mixed(b, mixer, Dictionary(number=6, template=1, at=(-1, -2), classes=classes),
               per_packet=(1, 3))
    mixer.leftovers()
    return b


def traffic(name, seed, template, at, rtemplate):
    b = CaseBuilder(name, seed)
    rng = b.rng
    mixer = FetchMixer(b, rng)
    b.dictionary(Dictionary(number=1, template=template, at=at,
                            classes=glyph_classes(rng, 14, [20, 28, 36], (12, 48))),
                 chunks=(32, 128))
    b.fetch_all(1)
    b.pause(40)
    spec = Dictionary(number=2, referred=[1], refagg=1, rtemplate=rtemplate, classes=[])
    table = SymbolTable(b.inputs(spec))
    inputs = len(table.items)
    classes = refinement_plan(rng, table, 8, inputs)
    instances = [table.instance(rng, k % inputs, 30 * k - 10, 8 * (k % 3)) for k in range(6)]
    classes.append([table.add(Aggregate(160, 44, instances))])
    spec.classes = classes
    send_mixed(b, mixer, spec, chunks=(24, 96))
    b.pause(200)
    b.fetch_all(2)
    b.fetch_all(1)
    return b


def case_mbist_traffic():
    return traffic("mbist_traffic", 109, 2, (2, -1), 1)


def case_reset_traffic():
    return traffic("reset_traffic", 110, 3, (-1, -1), 0)


# A dictionary header that claims all 1024 index entries (512 new symbols, 512 exports).
# Its data length covers arithmetic data that is never sent.
def claim_header(number):
    spec = Dictionary(number=number, template=2, at=(2, -1), classes=[[Generic(Bitmap(1, 1))]],
                      num_new=512, num_exported=512)
    data = encode_symbol_dictionary(spec, []).data
    data = data[:parse_dictionary_header(data).length]
    return segment_header(number, 0, [], len(data) + 4096) + data


def resync_sweep_plan():
    """(bytes of the claim sent, NOPs in front of the segment, NOPs or in_clk cycles of
    pause before the CONFIG) for every attempt."""
    header = len(segment_header(2, 0, [], 0))
    length = len(claim_header(2))
    plan = [(sent, 0, ("nop", 0)) for sent in range(header, length)]
    for lead in (0, 1):
        plan += [(length, lead, ("nop", nops)) for nops in range(12)]
        plan += [(length, lead, ("pause", cycles)) for cycles in (1, 2)]
    return plan


def resync_attempt(b, sent, lead, delay):
    b.send([PKT_NOP] * lead)
    b.segment_packet(claim_header(2)[:sent])
    kind, count = delay
    if kind == "nop":
        b.send([PKT_NOP] * count)
    else:
        b.pause(count)
    b.config(CTRL_RESYNC)


# RESYNC swept across the end of a claiming dictionary header. Each attempt is followed by
# a second claim of the whole index, which is dropped in turn, so that an attempt that left
# entries allocated shows as stat_full at the wait behind it. The store is cleared before
# the next attempt.
def case_resync_sweep():
    b = CaseBuilder("resync_sweep", 111)
    b.pause(255)
    b.pause(255)
    for sent, lead, delay in resync_sweep_plan():
        resync_attempt(b, sent, lead, delay)
        b.segment_packet(claim_header(3))
        b.pause(20)
        b.config(CTRL_RESYNC)
        b.wait()
        b.config(CTRL_CLEAR_ERROR | CTRL_CLEAR_STORE)
    return b


# The same sweep with nothing cleared, then a dictionary that takes all 1024 index entries.
def case_resync_fill():
    b = CaseBuilder("resync_fill", 112)
    rng = b.rng
    for sent, lead, delay in resync_sweep_plan():
        resync_attempt(b, sent, lead, delay)
        b.wait()
    sizes = {}
    for _ in range(512):
        sizes.setdefault(rng.randrange(2, 5), []).append(rng.randrange(2, 7))
    classes = [[Generic(shapes.speckle(rng, width, height, 0.4)) for width in sizes[height]]
               for height in sorted(sizes)]
    b.dictionary(Dictionary(number=1, template=2, at=(2, -1), classes=classes))
    b.wait()
    for index in (0, 1, 255, 510, 511, 512):
        b.fetch(1, index)
    return b


CASE_BUILDERS = [case_fetchlat, case_rowover, case_generic, case_refine, case_aggregate,
                 case_errors, case_errors_sticky, case_workload, case_mbist_traffic,
                 case_reset_traffic, case_resync_sweep, case_resync_fill, case_large_fetch]


def case_files(builder):
    """The three files of a case as text, and a summary of its size."""
    model = builder.finish()
    beats = model.beats()
    lines = []
    for action in builder.actions:
        kind = action[0]
        if kind == "byte":
            lines.append("%03x" % action[1])
        elif kind == "pause":
            lines.append("%03x" % (0x100 | action[1]))
        elif kind == "wait":
            lines.append("200")
        else:
            lines.append("3ff")
    first = model.first_symbol
    meta = [len(lines) - 1, len(beats), model.stat_error, model.stat_full, len(model.stored),
            first.width if first else 0, first.height if first else 0,
            model.new_symbol_count] + [0] * 8
    files = {
        builder.name + ".in.hex": "".join(line + "\n" for line in lines),
        builder.name + ".out.hex": "".join("%05x\n" % beat for beat in beats) + "fffff\n",
        builder.name + ".meta.hex": "".join("%08x\n" % value for value in meta),
    }
    summary = {"name": builder.name,
               "bytes": sum(1 for a in builder.actions if a[0] == "byte"),
               "beats": len(beats), "pixels": model.decoded_pixels,
               "cycles": model.decode_cycles, "dictionaries": len(model.stored),
               "symbols": model.new_symbol_count, "stat_error": model.stat_error,
               "stat_full": model.stat_full}
    return files, summary


def main(argv):
    os.makedirs(CASES, exist_ok=True)
    wanted = set(argv[1:])
    for make in CASE_BUILDERS:
        name = make.__name__[len("case_"):]
        if wanted and name not in wanted:
            continue
        files, summary = case_files(make())
        for file_name, text in files.items():
            with open(os.path.join(CASES, file_name), "w") as handle:
                handle.write(text)
        # decode at a pixel a cycle plus 8 a row; fetches overlap it
        estimate_us = summary["cycles"] / 100.0
        print("%-14s %6d bytes in %6d beats %7d pixels %3d dictionaries "
              "error %d full %d  decode ~%.0f us" % (
                  name, summary["bytes"], summary["beats"], summary["pixels"],
                  summary["dictionaries"], summary["stat_error"], summary["stat_full"],
                  estimate_us))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
