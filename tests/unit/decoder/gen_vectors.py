#!/usr/bin/env python3
"""Writes decoder unit-test vectors from the project's encoder (model/encoder.py).

Each vector is one hex file of 32-bit words, read by dict_ctrl_tb.sv:
  flags (refagg, template << 1, rtemplate << 3, expect ok << 4, expect full << 5,
  stall pattern << 8), AT and refinement AT bytes, num_new | num_ex << 16,
  input symbol count, code byte count, input symbols (W | H << 16 and their
  packed words, high half first), code bytes, expected new symbols, the export
  count and the exported symbol numbers.
"""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from encoder import (Aggregate, Dictionary, Generic, Instance, Refined,  # noqa: E402
                     encode_symbol_dictionary)
from jbig2 import Bitmap, decode_refinement, ContextSet  # noqa: E402,F401
from sdd_model import SYM_MAX_WIDTH  # noqa: E402


def random_bitmap(rng, width, height, density=0.35, edge_ones=False):
    rows = []
    for _ in range(height):
        row = bytearray(1 if rng.random() < density else 0 for _ in range(width))
        if edge_ones and width >= 2:
            row[-1] = 1
            row[-2] = 1
        rows.append(row)
    return Bitmap(width, height, rows)


def blob_bitmap(rng, width, height):
    """Strokes with white runs, so that context words repeat closely."""
    rows = []
    for y in range(height):
        row = bytearray(width)
        x = rng.randrange(0, max(1, width))
        while x < width:
            run = rng.randrange(1, 6)
            for k in range(x, min(width, x + run)):
                row[k] = 1
            x += run + rng.randrange(1, 9)
        rows.append(row)
    return Bitmap(width, height, rows)


def noisy_copy(rng, bitmap, width, height, flips=0.08):
    rows = []
    for y in range(height):
        row = bytearray(width)
        for x in range(width):
            v = bitmap.rows[y][x] if y < bitmap.height and x < bitmap.width else 0
            if rng.random() < flips:
                v ^= 1
            row[x] = v
        rows.append(row)
    return Bitmap(width, height, rows)


def pack(bitmap):
    bits = bitmap.pixels()
    words = []
    for start in range(0, len(bits), 64):
        chunk = bits[start:start + 64]
        value = 0
        for i in range(64):
            value = (value << 1) | (chunk[i] if i < len(chunk) else 0)
        words.append(value)
    return words


def signed_byte(value):
    return value & 0xFF


def write_vector(path, spec, inputs, stall, expect_ok=1, expect_full=0):
    encoded = encode_symbol_dictionary(spec, inputs)
    data = encoded.data
    header_len = 2 + 2 + (4 if spec.refagg and spec.rtemplate == 0 else 0) + 8
    code = data[header_len:]
    num_new = sum(len(c) for c in spec.classes) if spec.num_new is None else spec.num_new
    num_ex = len(encoded.exports) if spec.num_exported is None else spec.num_exported
    total = len(inputs) + sum(len(c) for c in spec.classes)
    flags = spec.export if spec.export is not None else [0] * len(inputs) + [1] * (total - len(inputs))
    out = []
    out.append(spec.refagg | (spec.template << 1) | (spec.rtemplate << 3) | (expect_ok << 4)
               | (expect_full << 5) | (stall << 8))
    rat = spec.rat
    out.append(signed_byte(spec.at[0]) | signed_byte(spec.at[1]) << 8
               | signed_byte(rat[0]) << 16 | signed_byte(rat[1]) << 24)
    out.append(signed_byte(rat[2]) | signed_byte(rat[3]) << 8)
    out.append(num_new | num_ex << 16)
    out.append(len(inputs))
    out.append(len(code))
    for bitmap in inputs:
        out.append(bitmap.width | bitmap.height << 16)
        for word in pack(bitmap):
            out.append(word >> 32)
            out.append(word & 0xFFFFFFFF)
    out.extend(code)
    out.append(len(encoded.new_symbols))
    for bitmap in encoded.new_symbols:
        out.append(bitmap.width | bitmap.height << 16)
        for word in pack(bitmap):
            out.append(word >> 32)
            out.append(word & 0xFFFFFFFF)
    exported = [k for k in range(total) if flags[k]]
    out.append(len(exported))
    out.extend(exported)
    with open(path, "w") as handle:
        for word in out:
            handle.write("%08x\n" % word)


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(7)
    names = []

    def add(name, spec, inputs=(), stall=0, **kw):
        write_vector(os.path.join(outdir, name + ".hex"), spec, list(inputs), stall, **kw)
        names.append(name)

    # generic, every template, AT positions across the supported range
    sizes = [(1, 3), (2, 3), (3, 3), (5, 3), (64, 3), (65, 3), (7, 3)]
    cases = [(1, (3, -1)), (2, (2, -1)), (3, (2, -1)), (1, (-1, 0)), (1, (-2, 0)),
             (3, (-3, 0)), (2, (-4, 0)), (1, (-5, 0)), (1, (-100, 0)), (2, (5, -2)),
             (1, (-7, -2)), (3, (-128, -2)), (2, (127, -1)), (1, (-128, -1)),
             (3, (-20, -1)), (1, (0, -2)), (2, (-3, -1)), (3, (-4, -2))]
    for index, (template, at) in enumerate(cases):
        classes = []
        for height in (3, 9):
            members = []
            for width, _ in sizes[index % 3:index % 3 + 4]:
                maker = blob_bitmap if (index + width) % 2 else random_bitmap
                if maker is random_bitmap:
                    members.append(Generic(random_bitmap(rng, width, height, edge_ones=True)))
                else:
                    members.append(Generic(maker(rng, width, height)))
            members.sort(key=lambda g: g.bitmap.width)
            classes.append(members)
        spec = Dictionary(number=1, classes=classes, template=template, at=at)
        add("gen_t%d_at%d" % (template, index), spec, stall=index % 4)

    # wide symbols up to SYM_MAX_WIDTH
    spec = Dictionary(number=1, classes=[[Generic(blob_bitmap(rng, 300, 20))],
                                         [Generic(random_bitmap(rng, SYM_MAX_WIDTH, 4, 0.5))]],
                      template=1)
    add("gen_wide", spec, stall=1)

    # single refinement against input symbols, both templates
    inputs = [blob_bitmap(rng, 12, 10), random_bitmap(rng, 20, 7), blob_bitmap(rng, 5, 5)]
    rcases = [(0, (-1, -1, -1, -1)), (1, (-1, -1, -1, -1)), (0, (-2, 0, 1, 1)),
              (0, (-1, 0, 0, -1)), (0, (-3, -1, -1, 0)), (0, (5, -1, 1, -1))]
    for index, (rtemplate, rat) in enumerate(rcases):
        members = []
        for k, (dx, dy) in enumerate([(0, 0), (1, -1), (-2, 2)]):
            ref = k % len(inputs)
            base = inputs[ref]
            target = noisy_copy(rng, base, base.width + k, 8)
            members.append(Refined(reference=ref, rdx=dx, rdy=dy, bitmap=target))
        members.sort(key=lambda r: r.bitmap.width)
        # then one refinement of a new symbol
        new_ref = len(inputs)
        extra = Refined(reference=new_ref, rdx=1, rdy=0,
                        bitmap=noisy_copy(rng, members[0].bitmap, members[-1].bitmap.width + 2, 8))
        spec = Dictionary(number=2, classes=[members + [extra]], refagg=1, rtemplate=rtemplate,
                          rat=rat, export=[1, 0, 1] + [1, 0, 1, 1])
        add("ref_t%d_%d" % (rtemplate, index), spec, inputs, stall=index % 4)

    # aggregates with plain and refined instances
    inst = [Instance(0, 0, 0), Instance(1, 3, 2),
            Instance(2, 10, 1, refine=(1, 0, 0, 1, noisy_copy(rng, inputs[2], 6, 5)))]
    agg = Aggregate(24, 12, inst)
    inst2 = [Instance(3, 2, 0), Instance(0, -3, 4, refine=(-1, 1, 1, 0, noisy_copy(rng, inputs[0], 11, 11)))]
    agg2 = Aggregate(30, 12, inst2)
    spec = Dictionary(number=3, classes=[[agg, agg2]], refagg=1, rtemplate=0)
    add("agg_0", spec, inputs, stall=2)
    spec = Dictionary(number=3, classes=[[agg, agg2]], refagg=1, rtemplate=1)
    add("agg_1", spec, inputs, stall=3)

    # rejections: export count, too wide
    spec = Dictionary(number=1, classes=[[Generic(random_bitmap(rng, 8, 4))]], num_exported=2)
    add("rej_exports", spec, expect_ok=0)
    spec = Dictionary(number=1, classes=[[Generic(random_bitmap(rng, SYM_MAX_WIDTH + 1, 2))]])
    add("rej_wide", spec, expect_ok=0)

    # four generic symbols, aborted in every cycle by run.sh
    members = [Generic(random_bitmap(rng, width, 6)) for width in (9, 17, 28, 40)]
    add("gen_abort", Dictionary(number=1, classes=[members], template=1), stall=1)

    # no new symbols: inputs alone, and no symbols at all, which has no export runs
    add("ex_inputs", Dictionary(number=2, classes=[], export=[1, 0, 1]), inputs)
    add("gen_empty", Dictionary(number=1, classes=[], template=2, at=(2, -1)))
    add("rej_empty_exports", Dictionary(number=1, classes=[], num_exported=1), expect_ok=0)

    with open(os.path.join(outdir, "list.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
