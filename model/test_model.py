"""Tests of the JBIG2 codec, the chip model and the generated cases."""

import os
import random
import shutil
import subprocess
import sys
import tempfile

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crosscheck  # noqa: E402
import gen_cases  # noqa: E402
import shapes  # noqa: E402
from encoder import (Aggregate, Dictionary, Generic, MQEncoder, dictionary_segment,  # noqa: E402
                     encode_generic, encode_iaid, encode_integer, encode_refinement,
                     encode_symbol_dictionary, segment_header)
from jbig2 import (OOB, Bitmap, DecodeError, MQDecoder,  # noqa: E402
                   decode_generic, decode_iaid, decode_integer, decode_refinement,
                   decode_symbol_dictionary, parse_dictionary_header, parse_segment_header)
from sdd_model import SYM_MAX_WIDTH, SddModel, Unspecified, parse_actions  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def random_bitmap(rng, width, height, density=0.3):
    return shapes.speckle(rng, width, height, density)


def packets(data):
    out = []
    for start in range(0, len(data), 256):
        chunk = data[start:start + 256]
        out += [("byte", 1), ("byte", len(chunk) - 1)] + [("byte", b) for b in chunk]
    return out


def fetch(number, index):
    body = bytes([2]) + number.to_bytes(4, "big") + index.to_bytes(2, "big")
    return [("byte", b) for b in body]


def config(value, address=0):
    return [("byte", 3), ("byte", address), ("byte", value)]


# MQ coder and integer procedures
def test_mq_round_trip():
    rng = random.Random(1)
    for trial in range(40):
        count = rng.randrange(1, 4000)
        density = rng.random()
        bits = [int(rng.random() < density) for _ in range(count)]
        contexts = [rng.randrange(8) for _ in range(count)]
        encoder = MQEncoder()
        states = bytearray(8)
        for bit, cx in zip(bits, contexts):
            encoder.encode(states, cx, bit)
        data = encoder.flush()
        decoder = MQDecoder(data)
        states = bytearray(8)
        assert [decoder.decode(states, cx) for cx in contexts] == bits, trial


def test_mq_flush_ends_with_marker():
    encoder = MQEncoder()
    states = bytearray(1)
    for _ in range(100):
        encoder.encode(states, 0, 1)
    data = encoder.flush()
    assert data[-2:] == b"\xff\xac"


def test_integer_round_trip():
    values = [0, 1, -1, 3, -3, 4, 19, -19, 20, 83, 84, 339, 340, 4435, 4436, 65535, -70000,
              OOB, 2 ** 32 + 4435, 5]
    encoder = MQEncoder()
    states = bytearray(512)
    for value in values:
        encode_integer(encoder, states, value)
    data = encoder.flush()
    decoder = MQDecoder(data)
    states = bytearray(512)
    assert [decode_integer(decoder, states) for _ in values] == values


@pytest.mark.parametrize("code_length", [0, 1, 3, 11])
def test_iaid_round_trip(code_length):
    rng = random.Random(code_length)
    values = [rng.randrange(1 << code_length) for _ in range(200)]
    encoder = MQEncoder()
    states = bytearray(1 << code_length)
    for value in values:
        encode_iaid(encoder, states, code_length, value)
    data = encoder.flush()
    decoder = MQDecoder(data)
    states = bytearray(1 << code_length)
    assert [decode_iaid(decoder, states, code_length) for _ in values] == values


# region coding
GENERIC_CASES = [(template, at) for template in (1, 2, 3)
                 for at in ((3, -1), (2, -1), (-128, -2), (127, -2), (127, -1), (-128, 0),
                            (-1, 0), (-2, 0))]


@pytest.mark.parametrize("template,at", GENERIC_CASES)
def test_generic_round_trip(template, at):
    rng = random.Random(template * 1000 + at[0] * 7 + at[1])
    for width, height in ((1, 9), (37, 11), (150, 3)):
        bitmap = shapes.glyph(rng, width, height) if width > 4 else random_bitmap(rng, width,
                                                                                  height)
        encoder = MQEncoder()
        encode_generic(encoder, bytearray(1 << 16), bitmap, template, at)
        data = encoder.flush()
        decoded = decode_generic(MQDecoder(data), bytearray(1 << 16), width, height,
                                 template, at)
        assert decoded == bitmap


REFINE_CASES = [(0, (-1, -1, -1, -1)), (0, (-128, -1, 127, 1)), (0, (127, -1, -128, -1)),
                (0, (-1, 0, 0, 0)), (0, (-128, 0, 5, 1)), (1, (0, 0, 0, 0))]


@pytest.mark.parametrize("template,rat", REFINE_CASES)
def test_refinement_round_trip(template, rat):
    rng = random.Random(template * 31 + rat[0] + rat[2])
    reference = shapes.glyph(rng, 40, 30)
    for dx, dy, width, height in ((0, 0, 40, 30), (2, -1, 43, 29), (-5, 3, 33, 35),
                                  (200, 0, 10, 10)):
        target = shapes.refine_target(rng, reference, width, height, dx, dy, 20)
        encoder = MQEncoder()
        encode_refinement(encoder, bytearray(1 << 13), target, template, rat, reference,
                          dx, dy)
        data = encoder.flush()
        decoded = decode_refinement(MQDecoder(data), bytearray(1 << 13), width, height,
                                    template, rat, reference, dx, dy)
        assert decoded == target


def base_dictionary(rng, number=1, template=2):
    return Dictionary(number=number, template=template, at=(2, -1),
                      classes=[[Generic(shapes.glyph(rng, w, 12)) for w in (9, 14, 11)],
                               [Generic(shapes.glyph(rng, w, 20)) for w in (16, 21)]])


@pytest.mark.parametrize("template", [1, 2, 3])
def test_dictionary_round_trip_generic(template):
    rng = random.Random(template)
    spec = base_dictionary(rng, template=template)
    spec.classes.append([Generic(Bitmap(5, 1)), Generic(random_bitmap(rng, 1, 1, 1.0))])
    spec.export = [1, 0, 1, 1, 0, 0, 1]
    encoded = encode_symbol_dictionary(spec, [])
    header = parse_dictionary_header(encoded.data)
    result = decode_symbol_dictionary(encoded.data, header, [])
    assert result.new_symbols == encoded.new_symbols
    assert result.exports == encoded.exports
    assert result.export_sources == [0, 2, 3, 6]


@pytest.mark.parametrize("rtemplate,rat", [(0, (-1, -1, -1, -1)), (0, (-128, 0, 127, 1)),
                                           (1, (-1, -1, -1, -1))])
def test_dictionary_round_trip_refine_and_aggregate(rtemplate, rat):
    rng = random.Random(rtemplate * 10 + rat[0])
    base = encode_symbol_dictionary(base_dictionary(rng), [])
    inputs = base.exports
    table = gen_cases.SymbolTable(inputs)
    first = table.refined(rng, 0, 10, 12, 1, 0)
    second = table.refined(rng, 5, 12, 12, -1, 1)
    aggregate = table.add(Aggregate(60, 24, [
        table.instance(rng, 0, -3, 0), table.instance(rng, 3, 10, 2, 2, 1, 0, -1),
        table.instance(rng, 5, 30, 0), table.instance(rng, 1, 50, 14, -1, 0, 1, 0),
        table.instance(rng, 6, 2, 13)]))
    spec = Dictionary(number=2, referred=[1], refagg=1, rtemplate=rtemplate, rat=rat,
                      classes=[[first, second], [aggregate]])
    spec.export = [0, 1, 0, 0, 1, 1, 0, 1]
    encoded = encode_symbol_dictionary(spec, inputs)
    header = parse_dictionary_header(encoded.data)
    result = decode_symbol_dictionary(encoded.data, header, inputs)
    assert result.new_symbols == encoded.new_symbols
    assert result.exports == encoded.exports
    assert result.refined_instances == 2


def test_corrupted_stream_is_noticed():
    rng = random.Random(9)
    spec = base_dictionary(rng)
    encoded = encode_symbol_dictionary(spec, [])
    data = bytearray(encoded.data)
    data[30] ^= 0x10
    header = parse_dictionary_header(bytes(data))
    try:
        result = decode_symbol_dictionary(bytes(data), header, [])
    except DecodeError:
        return
    assert result.new_symbols != encoded.new_symbols


# segment syntax
@pytest.mark.parametrize("number,referred,long_form,page_long", [
    (5, [1, 2], False, False), (300, [4, 299], True, True), (70000, [1, 65537], False, True),
    (9, [1, 2, 3, 4, 5, 6, 7, 8], False, False), (10, [], True, False)])
def test_segment_header_round_trip(number, referred, long_form, page_long):
    raw = segment_header(number, 0, referred, 1234, page_long=page_long,
                         long_referred=long_form)
    header, problem = parse_segment_header(raw + b"\x00")
    assert problem is None
    assert (header.number, header.referred, header.data_length, header.length) == (
        number, referred, 1234, len(raw))


# chip model at the ports
def stored_dictionary_actions(rng, number=1):
    raw, encoded = dictionary_segment(base_dictionary(rng, number), [])
    return packets(raw), encoded


def test_fetch_response_format():
    rng = random.Random(3)
    actions, encoded = stored_dictionary_actions(rng)
    model = SddModel().run(actions + fetch(1, 3) + fetch(1, 5) + fetch(2, 0) + [("end",)])
    beats = model.beats()
    bitmap = encoded.exports[3]
    count = (bitmap.width * bitmap.height + 15) // 16
    pixels = bitmap.pixels() + bytes(count * 16 - bitmap.width * bitmap.height)
    for k in range(count):
        word = int("".join(str(p) for p in pixels[16 * k:16 * k + 16]), 2)
        assert beats[k] == word
    assert beats[count] == bitmap.width
    assert beats[count + 1] == (1 << 16) | bitmap.height
    assert beats[count + 2:] == [2 << 12, 1 << 16, 1 << 12, 1 << 16]
    assert model.stat_error == 0


def test_packets_and_configuration():
    rng = random.Random(4)
    actions, _ = stored_dictionary_actions(rng)
    model = SddModel().run([("byte", 0)] + actions + [("byte", 9)] + [("end",)])
    assert model.stat_error == 1 and len(model.stored) == 1
    model = SddModel().run(actions + config(0x01, 0x02) + [("end",)])
    assert model.stat_error == 1
    model = SddModel().run(actions + config(0x01, 0x02) + config(0x02) + [("end",)])
    assert model.stat_error == 0
    model = SddModel().run(actions + config(0x01) + fetch(1, 0) + [("end",)])
    assert model.codes() == [1] and model.stored == []


def test_capacity_rules():
    rng = random.Random(5)
    actions = []
    for number in range(1, 18):
        raw, _ = dictionary_segment(Dictionary(number=number, template=3, at=(2, -1),
                                               classes=[[Generic(shapes.glyph(rng, 6, 5))]]),
                                    [])
        actions += packets(raw)
    model = SddModel().run(actions + [("end",)])
    assert len(model.stored) == 16 and model.stat_full == 1 and model.stat_error == 1
    model = SddModel().run(actions + config(0x01) + [("end",)])
    assert model.stored == [] and model.stat_full == 0 and model.stat_error == 1

    # three dictionaries of eight 256 x 64 symbols fill the 6144 words exactly
    classes = [[Generic(random_bitmap(rng, 256, 64, 0.02)) for _ in range(8)]]
    raw, _ = dictionary_segment(Dictionary(number=1, template=3, at=(2, -1), classes=classes),
                                [])
    actions = packets(raw)
    for number in (2, 3):
        raw, _ = dictionary_segment(Dictionary(number=number, template=3, at=(2, -1),
                                               classes=classes), [])
        actions += packets(raw)
    model = SddModel().run(actions + [("end",)])
    assert model.used_words() == 6144 and model.stat_full == 0
    raw, _ = dictionary_segment(Dictionary(number=4, template=3, at=(2, -1),
                                           classes=[[Generic(Bitmap(1, 1))]]), [])
    model = SddModel().run(actions + packets(raw) + [("end",)])
    assert len(model.stored) == 3 and model.stat_full == 1


def slot_refusal_actions(rng):
    actions = []
    for number in range(1, 18):
        raw, _ = dictionary_segment(Dictionary(number=number, template=3, at=(2, -1),
                                               classes=[[Generic(shapes.glyph(rng, 6, 5))]]),
                                    [])
        actions += packets(raw)
    return actions


def flags(model):
    return model.stat_error, model.stat_full


def test_clear_full():
    rng = random.Random(9)
    refused = slot_refusal_actions(rng)
    model = SddModel().run(refused + [("end",)])
    assert flags(model) == (1, 1)

    # both clears, the store and its fetches untouched
    model = SddModel().run(refused + config(0x0A) + fetch(1, 0) + [("end",)])
    assert flags(model) == (0, 0) and len(model.stored) == 16 and model.codes() == [0]
    model = SddModel().run(refused + config(0x08) + [("end",)])
    assert flags(model) == (1, 0) and len(model.stored) == 16
    model = SddModel().run(refused + config(0x02) + [("end",)])
    assert flags(model) == (0, 1)

    # bits 7 to 4 do nothing, and another register address is an error that clears nothing
    model = SddModel().run(refused + config(0xF0) + [("end",)])
    assert flags(model) == (1, 1) and len(model.stored) == 16
    model = SddModel().run(refused + config(0x0A) + config(0x08, 0x01) + [("end",)])
    assert flags(model) == (1, 0)
    model = SddModel().run(refused + config(0xFA) + [("end",)])
    assert flags(model) == (0, 0)

    # a later refusal sets the flag again
    raw, _ = dictionary_segment(base_dictionary(rng, number=40), [])
    model = SddModel().run(refused + config(0x0A) + packets(raw) + [("end",)])
    assert flags(model) == (1, 1) and len(model.stored) == 16

    # CLEAR_STORE with it
    model = SddModel().run(refused + config(0x09) + fetch(1, 0) + [("end",)])
    assert flags(model) == (1, 0) and model.stored == [] and model.codes() == [1]


def test_clear_full_timing():
    rng = random.Random(10)
    raw, _ = dictionary_segment(base_dictionary(rng, number=1), [])
    header = segment_header(1, 0, [], 0)
    with pytest.raises(Unspecified):
        SddModel().run(packets(raw[:len(header) + 4]) + config(0x08) + [("end",)])

    # a decode that runs out of store words sets stat_full at its end, behind the stream
    classes = [[Generic(random_bitmap(rng, 256, 64, 0.02)) for _ in range(8)]]
    actions = []
    for number in (1, 2, 3):
        raw, _ = dictionary_segment(Dictionary(number=number, template=3, at=(2, -1),
                                               classes=classes), [])
        actions += packets(raw)
    raw, _ = dictionary_segment(Dictionary(number=4, template=3, at=(2, -1),
                                           classes=[[Generic(Bitmap(1, 1))]]), [])
    actions += packets(raw)
    with pytest.raises(Unspecified):
        SddModel().run(actions + config(0x08) + [("end",)])
    model = SddModel().run(actions + [("wait",)] + config(0x08) + [("end",)])
    assert flags(model) == (1, 0) and len(model.stored) == 3


def test_clear_error_timing():
    rng = random.Random(11)
    wide = Dictionary(number=1, classes=[[Generic(random_bitmap(rng, SYM_MAX_WIDTH + 1, 2))]])
    raw, _ = dictionary_segment(wide, [])
    header = segment_header(1, 0, [], 0)
    data_header = len(header) + 12

    # the decode rejects the width when it reaches it, behind the stream
    model = SddModel().run(packets(raw) + [("end",)])
    assert flags(model) == (1, 0) and model.stored == []
    with pytest.raises(Unspecified):
        SddModel().run(packets(raw) + config(0x02) + [("end",)])
    model = SddModel().run(packets(raw) + [("wait",)] + config(0x02) + [("end",)])
    assert flags(model) == (0, 0)

    # inside the segment: before its data header the clear comes first, after it either may
    model = SddModel().run(packets(raw[:data_header - 1]) + config(0x02)
                           + packets(raw[data_header - 1:]) + [("end",)])
    assert flags(model) == (1, 0)
    with pytest.raises(Unspecified):
        SddModel().run(packets(raw[:data_header + 2]) + config(0x02)
                       + packets(raw[data_header + 2:]) + [("end",)])

    # a dictionary that is stored leaves the clear alone
    good, _ = dictionary_segment(base_dictionary(rng, number=2), [])
    model = SddModel().run([("byte", 9)] + packets(good[:data_header + 2]) + config(0x02)
                           + packets(good[data_header + 2:]) + config(0x02) + [("end",)])
    assert flags(model) == (0, 0) and len(model.stored) == 1

    # the next segment header waits for the decode to end
    model = SddModel().run(packets(raw) + packets(good) + config(0x02) + [("end",)])
    assert flags(model) == (0, 0) and len(model.stored) == 1


def test_clear_store_inside_a_dictionary_segment():
    rng = random.Random(12)
    first, _ = stored_dictionary_actions(rng, number=1)
    raw, _ = dictionary_segment(base_dictionary(rng, number=2), [])
    header = len(segment_header(2, 0, [], 0))

    # after the segment header: the dictionary decodes, the fetch ahead is answered, then both go
    actions = (first + packets(raw[:header]) + fetch(2, 0) + config(0x01) + packets(raw[header:])
               + fetch(2, 0) + fetch(1, 0) + [("end",)])
    model = SddModel().run(actions)
    assert model.codes() == [0, 1, 1] and model.stored == []
    assert flags(model) == (0, 0)

    # behind that clear, the dictionary in progress answers code 4 and the rest code 1
    actions = (first + packets(raw[:header]) + config(0x01) + fetch(2, 1) + fetch(1, 0)
               + packets(raw[header:]) + [("end",)])
    model = SddModel().run(actions)
    assert model.codes() == [4, 1] and model.stored == []

    # inside the segment header: the clear acts before the dictionary, which is then stored
    actions = (first + packets(raw[:header - 1]) + config(0x01) + packets(raw[header - 1:])
               + fetch(1, 0) + fetch(2, 0) + [("end",)])
    model = SddModel().run(actions)
    assert model.codes() == [1, 0] and [d.number for d in model.stored] == [2]

    # a RESYNC drops the dictionary and the waiting clear then empties the store
    actions = (first + packets(raw[:header + 4]) + config(0x01) + config(0x04)
               + fetch(1, 0) + [("end",)])
    model = SddModel().run(actions)
    assert model.codes() == [1] and model.stored == []


def test_resync_and_pending_fetch():
    rng = random.Random(6)
    raw, _ = dictionary_segment(base_dictionary(rng), [])
    header = segment_header(1, 0, [], 0)
    actions = packets(raw[:len(header)]) + fetch(1, 0) + packets(raw[len(header):][:4])
    model = SddModel().run(actions + config(0x04) + [("end",)])
    assert model.codes() == [4] and model.stored == []
    with pytest.raises(Unspecified):
        SddModel().run(packets(raw[:len(header) + 20]) + config(0x04) + [("end",)])


def test_unskippable_segment_drops_stream():
    rng = random.Random(7)
    actions, _ = stored_dictionary_actions(rng, number=2)
    bad = packets(segment_header(1, 0, [], 0xFFFFFFFF) + bytes(20))
    model = SddModel().run(bad + actions + fetch(2, 0) + [("end",)])
    assert model.stored == [] and model.codes() == [1] and model.stat_error == 1
    model = SddModel().run(bad + config(0x04) + actions + fetch(2, 0) + [("end",)])
    assert len(model.stored) == 1 and model.codes() == [0]


def test_resync_cases_end_with_a_full_index():
    model = gen_cases.case_resync_sweep().finish()
    assert model.stored == [] and model.stat_full == 0 and model.stat_error == 0
    builder = gen_cases.case_resync_fill()
    model = builder.finish()
    assert model.used_entries() == 1024 and model.stat_full == 0
    assert model.codes() == [0, 0, 0, 0, 0, 2]
    # one entry more is refused
    rng = random.Random(8)
    raw, _ = dictionary_segment(base_dictionary(rng, number=9), [])
    model = SddModel().run(builder.actions[:-1] + packets(raw) + [("end",)])
    assert len(model.stored) == 1 and model.stat_full == 1


# generated cases
def test_cases_are_current():
    for make in gen_cases.CASE_BUILDERS:
        files, _ = gen_cases.case_files(make())
        for name, text in files.items():
            path = os.path.join(ROOT, "tests", "cases", name)
            with open(path) as handle:
                assert handle.read() == text, "%s is stale; run model/gen_cases.py" % name


def test_case_expectations_catch_a_wrong_bitmap():
    builder = gen_cases.case_fetchlat()
    code, bitmap = builder.expected[0]
    wrong = bitmap.copy()
    wrong.rows[3][5] ^= 1
    builder.expected[0] = (code, wrong)
    with pytest.raises(AssertionError):
        builder.finish()


# independent decoder
def test_jbig2dec_crosscheck():
    if shutil.which("jbig2dec") is None:
        message = "jbig2dec is not installed (Debian package jbig2dec); crosscheck not run"
        print(message)
        pytest.skip(message)
    run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "crosscheck.py")],
                         capture_output=True, text=True, timeout=600)
    print(run.stdout[-3000:])
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-2000:]
    assert " 0 failed" in run.stdout


def test_crosscheck_sees_a_wrong_page():
    if shutil.which("jbig2dec") is None:
        pytest.skip("jbig2dec is not installed (Debian package jbig2dec)")
    with open(os.path.join(ROOT, "tests", "cases", "fetchlat.in.hex")) as handle:
        model = SddModel().run(parse_actions(handle))
    dictionary = model.history[0]
    bitmap = dictionary.exports[0].copy()
    bitmap.rows[10][10] ^= 1
    dictionary.exports[0] = bitmap
    with tempfile.TemporaryDirectory() as workdir:
        ok, detail = crosscheck.check_dictionary(dictionary, workdir, "wrong")
    assert not ok and "differ" in detail
