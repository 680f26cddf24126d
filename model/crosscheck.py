#!/usr/bin/env python3
"""Decodes every stored dictionary of the generated cases with jbig2dec and compares pages."""

import glob
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from encoder import EncoderContexts, Instance, MQEncoder, encode_text_region  # noqa: E402
from encoder import segment_header, symbol_code_length  # noqa: E402
from jbig2 import Bitmap, combine_or, parse_segment_header  # noqa: E402
from sdd_model import SddModel, parse_actions  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILE_ID = b"\x97JB2\r\n\x1a\n"
PAGE_WIDTH = 1040


def layout(symbols):
    """Places each symbol once, left to right in rows; returns instances and page size."""
    instances = []
    x = y = 1
    row_height = 0
    for ident, symbol in enumerate(symbols):
        if symbol.width == 0 or symbol.height == 0:
            continue
        if x + symbol.width > PAGE_WIDTH - 1 and x > 1:
            x = 1
            y += row_height + 2
            row_height = 0
        instances.append(Instance(ident, x, y))
        x += symbol.width + 3
        row_height = max(row_height, symbol.height)
    return instances, PAGE_WIDTH, y + row_height + 1


def ancestors(dictionary):
    order = []

    def visit(node):
        for source in node.sources:
            visit(source)
        if all(node is not seen for seen in order):
            order.append(node)

    visit(dictionary)
    return order


def short_form(segment):
    """jbig2dec 0.20 reads floor((count + 1) / 8) retention bytes in the long form, where
    T.88 has the ceiling, so long-form headers are rewritten before it sees them."""
    header, _ = parse_segment_header(segment)
    if segment[5] >> 5 != 7 or header.referred_count > 4:
        return segment
    data = segment[header.length:]
    return segment_header(header.number, header.type, header.referred, len(data),
                          page=header.page, page_long=bool(header.page_long)) + data


def build_file(dictionary):
    """A one-page JBIG2 file: the dictionaries, a text region that shows every export."""
    chain = ancestors(dictionary)
    exports = dictionary.exports
    instances, width, height = layout(exports)
    numbers = [d.number for d in chain]
    base = max(numbers) + 1

    page_data = (width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes(8)
                 + bytes([0]) + bytes(2))
    out = bytearray(FILE_ID + b"\x01" + (1).to_bytes(4, "big"))
    out += segment_header(base, 48, [], len(page_data)) + page_data
    for node in chain:
        out += short_form(node.segment)

    code_length = symbol_code_length(len(exports))
    contexts = EncoderContexts(code_length)
    encoder = MQEncoder()
    encode_text_region(encoder, contexts, width, height, instances, exports, code_length,
                       0, (-1, -1, -1, -1), refine=False)
    region_info = (width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes(8)
                   + bytes([0]))
    # SBHUFF 0, SBREFINE 0, one strip, REFCORNER TOPLEFT, OR
    text_flags = (1 << 4).to_bytes(2, "big")
    text_data = (region_info + text_flags + len(instances).to_bytes(4, "big")
                 + encoder.flush())
    out += segment_header(base + 1, 6, [dictionary.number], len(text_data)) + text_data
    out += segment_header(base + 2, 49, [], 0)
    out += segment_header(base + 3, 51, [], 0, page=0)

    page = Bitmap(width, height)
    for instance in instances:
        combine_or(page, exports[instance.ident], instance.x, instance.y)
    return bytes(out), page


def read_pbm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 3:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while data[position:position + 1] != b"\n":
                position += 1
            continue
        start = position
        while not data[position:position + 1].isspace():
            position += 1
        fields.append(data[start:position])
    position += 1
    if fields[0] != b"P4":
        raise ValueError("%s is not a binary PBM" % path)
    width, height = int(fields[1]), int(fields[2])
    stride = (width + 7) // 8
    rows = []
    for y in range(height):
        line = data[position + y * stride:position + (y + 1) * stride]
        rows.append(bytearray((line[x >> 3] >> (7 - (x & 7))) & 1 for x in range(width)))
    return Bitmap(width, height, rows)


def jbig2dec_path():
    return shutil.which("jbig2dec")


def check_dictionary(dictionary, workdir, tag):
    data, expected = build_file(dictionary)
    source = os.path.join(workdir, tag + ".jb2")
    target = os.path.join(workdir, tag + ".pbm")
    with open(source, "wb") as handle:
        handle.write(data)
    run = subprocess.run([jbig2dec_path(), "-t", "pbm", "-o", target, source],
                         capture_output=True, text=True, timeout=120)
    if run.returncode != 0 or not os.path.exists(target):
        return False, "jbig2dec failed (%d): %s" % (run.returncode,
                                                    (run.stderr or run.stdout).strip()[:300])
    decoded = read_pbm(target)
    if decoded.width != expected.width or decoded.height != expected.height:
        return False, "page %dx%d, expected %dx%d" % (decoded.width, decoded.height,
                                                      expected.width, expected.height)
    wrong = sum(a != b for ra, rb in zip(decoded.rows, expected.rows) for a, b in zip(ra, rb))
    if wrong:
        message = run.stderr.strip().splitlines()
        return False, "%d pixels differ%s" % (wrong, (": " + message[0]) if message else "")
    return True, "%d exports, page %dx%d" % (len(dictionary.exports), expected.width,
                                              expected.height)


def hidden_refinement_at(dictionary):
    """jbig2dec 0.20 decodes refined aggregate instances of SDRTEMPLATE 0 without SDRAT
    and stops with an AT pixel out of field, so such chains cannot be compared."""
    return any(node.refagg and node.rtemplate == 0 and node.refined_instances
               for node in ancestors(dictionary))


def check_case(path, workdir):
    name = os.path.basename(path)[:-len(".in.hex")]
    with open(path) as handle:
        model = SddModel().run(parse_actions(handle))
    results = []
    for serial, dictionary in enumerate(model.history):
        if not dictionary.exports:
            continue
        tag = "%s_%d_%d" % (name, serial, dictionary.number)
        ok, detail = check_dictionary(dictionary, workdir, tag)
        if hidden_refinement_at(dictionary):
            if ok or "out of field" not in detail:
                results.append((name, serial, dictionary.number, False,
                                "expected jbig2dec to refuse SDRTEMPLATE 0 aggregates: " + detail))
            else:
                results.append((name, serial, dictionary.number, None,
                                "not compared: refined aggregate instances of SDRTEMPLATE 0"))
            continue
        results.append((name, serial, dictionary.number, ok, detail))
    return results


def check_text_region_refinement(workdir):
    """A page text region with refined instances on refinement template 0, whose RA
    pixels jbig2dec does read, decoded by jbig2dec and by the model's text region code."""
    import random
    import shapes
    from encoder import Dictionary, Generic, dictionary_segment
    from jbig2 import ContextSet, MQDecoder, NoLimits, decode_text_region

    results = []
    rng = random.Random(7)
    settings = [(-1, -1, -1, -1), (-128, -1, 127, 1), (127, -1, -128, -1), (-1, 0, 0, 0),
                (-128, 0, 127, 1)]
    for number, rat in enumerate(settings):
        symbols = [shapes.glyph(rng, rng.randrange(6, 30), rng.randrange(6, 24))
                   for _ in range(6)] + [shapes.text_line(rng, 200, 12)]
        spec = Dictionary(number=1, template=2, at=(2, -1),
                          classes=[[Generic(s)] for s in symbols])
        raw, encoded = dictionary_segment(spec, [])
        exports = encoded.exports
        instances = []
        y = 2
        for row in range(4):
            x = rng.randrange(-5, 10)
            for _ in range(rng.randrange(2, 6)):
                ident = rng.randrange(len(exports))
                base = exports[ident]
                refine = None
                if rng.random() < 0.6:
                    rdw, rdh = rng.randrange(-3, 4), rng.randrange(-2, 3)
                    rdx, rdy = rng.randrange(-2, 3), rng.randrange(-2, 3)
                    target = shapes.refine_target(rng, base, base.width + rdw,
                                                  base.height + rdh, (rdw >> 1) + rdx,
                                                  (rdh >> 1) + rdy, 5)
                    refine = (rdw, rdh, rdx, rdy, target)
                instances.append(Instance(ident, x, y, refine))
                x += base.width + rng.randrange(-4, 12)
            y += 30
        width, height = 520, y + 10
        code_length = symbol_code_length(len(exports))
        contexts = EncoderContexts(code_length)
        encoder = MQEncoder()
        encode_text_region(encoder, contexts, width, height, instances, exports,
                           code_length, 0, rat, refine=True)
        arithmetic = encoder.flush()

        decoder_contexts = ContextSet(code_length)
        page = decode_text_region(MQDecoder(arithmetic), decoder_contexts, width, height,
                                  len(instances), exports, len(exports), code_length, 0,
                                  rat, NoLimits())

        region_info = (width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes(8)
                       + bytes([0]))
        # SBREFINE 1, REFCORNER TOPLEFT, SBRTEMPLATE 0
        flags = ((1 << 1) | (1 << 4)).to_bytes(2, "big")
        text_data = (region_info + flags + bytes(v & 0xFF for v in rat)
                     + len(instances).to_bytes(4, "big") + arithmetic)
        page_data = (width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes(8)
                     + bytes(3))
        out = bytearray(FILE_ID + b"\x01" + (1).to_bytes(4, "big"))
        out += segment_header(2, 48, [], len(page_data)) + page_data
        out += raw
        out += segment_header(3, 6, [1], len(text_data)) + text_data
        out += segment_header(4, 49, [], 0)
        source = os.path.join(workdir, "text_refine_%d.jb2" % number)
        target = os.path.join(workdir, "text_refine_%d.pbm" % number)
        with open(source, "wb") as handle:
            handle.write(out)
        run = subprocess.run([jbig2dec_path(), "-t", "pbm", "-o", target, source],
                             capture_output=True, text=True, timeout=120)
        if run.returncode != 0 or not os.path.exists(target):
            results.append(("text_region", number, 0, False, "jbig2dec failed: %s"
                            % run.stderr.strip()[:300]))
            continue
        decoded = read_pbm(target)
        wrong = sum(a != b for ra, rb in zip(decoded.rows, page.rows) for a, b in zip(ra, rb))
        ok = wrong == 0 and (decoded.width, decoded.height) == (width, height)
        results.append(("text_region", number, 0, ok,
                        "RA %s, %d instances, %d pixels differ" % (rat, len(instances), wrong)))
    return results


def main(argv):
    if jbig2dec_path() is None:
        print("crosscheck: jbig2dec is not installed (Debian package jbig2dec)")
        return 2
    paths = argv[1:] or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.in.hex")))
    if not paths:
        print("crosscheck: no cases found; run model/gen_cases.py first")
        return 2
    results = []
    with tempfile.TemporaryDirectory(prefix="sdd_crosscheck_") as workdir:
        results.extend(check_text_region_refinement(workdir))
        for path in paths:
            results.extend(check_case(path, workdir))
    for name, serial, number, ok, detail in results:
        status = "skip" if ok is None else "ok" if ok else "FAIL"
        print("%-4s %-14s %-3d segment %-6d %s" % (status, name, serial, number, detail))
    passed = sum(1 for r in results if r[3] is True)
    failed = sum(1 for r in results if r[3] is False)
    skipped = sum(1 for r in results if r[3] is None)
    print("crosscheck: %d passed, %d failed, %d skipped" % (passed, failed, skipped))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
