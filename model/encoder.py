"""JBIG2 symbol dictionary and text region encoding (ITU-T T.88), arithmetic coding only."""

from dataclasses import dataclass, field
from typing import List, Optional

from jbig2 import QE_TABLE, INT_PROCEDURES, Bitmap


# MQ encoder, T.88 E.2
class MQEncoder:
    def __init__(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # out[0] stands for the byte before the stream start and is dropped at the end
        self.out = bytearray(1)

    def _byteout(self):
        out = self.out
        if out[-1] == 0xFF:
            out.append((self.c >> 20) & 0xFF)
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            out.append((self.c >> 19) & 0xFF)
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            out[-1] += 1
            if out[-1] == 0xFF:
                self.c &= 0x7FFFFFF
                out.append((self.c >> 20) & 0xFF)
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                out.append((self.c >> 19) & 0xFF)
                self.c &= 0x7FFFF
                self.ct = 8

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byteout()
            if self.a & 0x8000:
                break

    def encode(self, states, cx, bit):
        state = states[cx]
        index = state >> 1
        mps = state & 1
        qe, nmps, nlps, switch = QE_TABLE[index]
        if bit == mps:
            self.a -= qe
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            states[cx] = (nmps << 1) | mps
            self._renormalize()
        else:
            self.a -= qe
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            states[cx] = (nlps << 1) | (mps ^ switch)
            self._renormalize()

    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self._byteout()
        self.c <<= self.ct
        self._byteout()
        if self.out[-1] != 0xFF:
            self.out.append(0xFF)
        self.out.append(0xAC)
        return bytes(self.out[1:])


# integer encoding, T.88 A.2 and A.3
INT_RANGES = ((0, 2, 0b0, 1), (4, 4, 0b10, 2), (20, 6, 0b110, 3), (84, 8, 0b1110, 4),
              (340, 12, 0b11110, 5), (4436, 32, 0b11111, 5))


def encode_integer(enc, states, value):
    """value None codes OOB."""
    bits = []
    if value is None:
        sign, magnitude = 1, 0
    else:
        sign, magnitude = (1, -value) if value < 0 else (0, value)
    for low, length, prefix, prefix_length in INT_RANGES:
        if magnitude < low + (1 << length):
            break
    else:
        raise ValueError("integer %d is out of range" % value)
    bits.append(sign)
    bits.extend((prefix >> k) & 1 for k in range(prefix_length - 1, -1, -1))
    rest = magnitude - low
    bits.extend((rest >> k) & 1 for k in range(length - 1, -1, -1))
    prev = 1
    for bit in bits:
        enc.encode(states, prev, bit)
        prev = (prev << 1) | bit
        if prev >= 512:
            prev = (prev & 511) | 256


def encode_iaid(enc, states, code_length, value):
    prev = 1
    for k in range(code_length - 1, -1, -1):
        bit = (value >> k) & 1
        enc.encode(states, prev, bit)
        prev = (prev << 1) | bit


# template pixels as (dx, dy) from context bit 0 upwards; None marks an AT pixel
GENERIC_TEMPLATE = {
    1: [(-1, 0), (-2, 0), (-3, 0), None, (2, -1), (1, -1), (0, -1), (-1, -1), (-2, -1),
        (2, -2), (1, -2), (0, -2), (-1, -2)],
    2: [(-1, 0), (-2, 0), None, (1, -1), (0, -1), (-1, -1), (-2, -1), (1, -2), (0, -2),
        (-1, -2)],
    3: [(-1, 0), (-2, 0), (-3, 0), (-4, 0), None, (1, -1), (0, -1), (-1, -1), (-2, -1),
        (-3, -1)],
}

# ('c', dx, dy) on the bitmap being coded, ('r', dx, dy) on the aligned reference
REFINE_TEMPLATE = {
    0: [("c", -1, 0), ("c", 1, -1), ("c", 0, -1), ("c", None, 1),
        ("r", 1, 1), ("r", 0, 1), ("r", -1, 1), ("r", 1, 0), ("r", 0, 0), ("r", -1, 0),
        ("r", 1, -1), ("r", 0, -1), ("r", None, 2)],
    1: [("c", -1, 0), ("c", 1, -1), ("c", 0, -1), ("c", -1, -1),
        ("r", 1, 1), ("r", 0, 1), ("r", 1, 0), ("r", 0, 0), ("r", -1, 0), ("r", 0, -1)],
}


def _pixel(bitmap, x, y):
    if 0 <= y < bitmap.height and 0 <= x < bitmap.width:
        return bitmap.rows[y][x]
    return 0


def encode_generic(enc, states, bitmap, template, at):
    offsets = [at if entry is None else entry for entry in GENERIC_TEMPLATE[template]]
    for y in range(bitmap.height):
        for x in range(bitmap.width):
            cx = 0
            for bit, (dx, dy) in enumerate(offsets):
                if dy == 0 and dx >= 0:
                    continue
                cx |= _pixel(bitmap, x + dx, y + dy) << bit
            enc.encode(states, cx, bitmap.rows[y][x])


def encode_refinement(enc, states, bitmap, template, rat, reference, dx, dy):
    offsets = []
    for plane, ox, oy in REFINE_TEMPLATE[template]:
        if ox is None:
            ox, oy = (rat[0], rat[1]) if oy == 1 else (rat[2], rat[3])
        offsets.append((plane, ox, oy))
    for y in range(bitmap.height):
        for x in range(bitmap.width):
            cx = 0
            for bit, (plane, ox, oy) in enumerate(offsets):
                if plane == "c":
                    if oy == 0 and ox >= 0:
                        continue
                    value = _pixel(bitmap, x + ox, y + oy)
                else:
                    value = _pixel(reference, x + ox - dx, y + oy - dy)
                cx |= value << bit
            enc.encode(states, cx, bitmap.rows[y][x])


def paste_or(page, image, left, top):
    for y in range(image.height):
        for x in range(image.width):
            px, py = left + x, top + y
            if image.rows[y][x] and 0 <= px < page.width and 0 <= py < page.height:
                page.rows[py][px] = 1


def symbol_code_length(count):
    length = 0
    while (1 << length) < count:
        length += 1
    return length


class EncoderContexts:
    def __init__(self, code_length):
        self.integer = {name: bytearray(512) for name in INT_PROCEDURES}
        self.iaid = bytearray(1 << code_length)
        self.generic = bytearray(1 << 16)
        self.refine = bytearray(1 << 13)


# symbol descriptions
@dataclass
class Generic:
    bitmap: Bitmap


@dataclass
class Refined:
    reference: int
    rdx: int
    rdy: int
    bitmap: Bitmap
    # stands in for a reference that the decoder does not have yet
    reference_bitmap: Optional[Bitmap] = None


@dataclass
class Instance:
    ident: int
    x: int
    y: int
    # refinement of the instance: (rdw, rdh, rdx, rdy, bitmap of the refined instance)
    refine: Optional[tuple] = None


@dataclass
class Aggregate:
    width: int
    height: int
    instances: List[Instance]


@dataclass
class Dictionary:
    number: int
    classes: list
    referred: list = field(default_factory=list)
    template: int = 1
    at: tuple = (3, -1)
    refagg: int = 0
    rtemplate: int = 0
    rat: tuple = (-1, -1, -1, -1)
    # flags over input + new symbols; None exports every new symbol
    export: Optional[list] = None
    long_referred: bool = False
    page_long: bool = False
    page: int = 1
    # raw overrides for streams that the decoder must reject
    extra_flags: int = 0
    num_exported: Optional[int] = None
    num_new: Optional[int] = None
    export_runs: Optional[list] = None
    at_bytes: Optional[bytes] = None


def encode_text_region(enc, contexts, width, height, instances, symbols, code_length,
                       rtemplate, rat, refine=True):
    """Codes instances in strips of equal y (SBSTRIPS 1, TOPLEFT); returns the region."""
    ia = contexts.integer
    region = Bitmap(width, height)
    strips = []
    for instance in instances:
        if strips and strips[-1][0] == instance.y:
            strips[-1][1].append(instance)
        else:
            strips.append((instance.y, [instance]))
    encode_integer(enc, ia["IADT"], 0)
    strip_t = 0
    first_s = 0
    for strip_y, members in strips:
        encode_integer(enc, ia["IADT"], strip_y - strip_t)
        strip_t = strip_y
        cur_s = None
        for instance in members:
            if cur_s is None:
                encode_integer(enc, ia["IAFS"], instance.x - first_s)
                first_s = instance.x
            else:
                encode_integer(enc, ia["IADS"], instance.x - cur_s)
            encode_iaid(enc, contexts.iaid, code_length, instance.ident)
            base = symbols[instance.ident]
            if refine:
                encode_integer(enc, ia["IARI"], 1 if instance.refine else 0)
            if instance.refine:
                rdw, rdh, rdx, rdy, image = instance.refine
                assert image.width == base.width + rdw and image.height == base.height + rdh
                encode_integer(enc, ia["IARDW"], rdw)
                encode_integer(enc, ia["IARDH"], rdh)
                encode_integer(enc, ia["IARDX"], rdx)
                encode_integer(enc, ia["IARDY"], rdy)
                encode_refinement(enc, contexts.refine, image, rtemplate, rat, base,
                                  (rdw >> 1) + rdx, (rdh >> 1) + rdy)
            else:
                image = base
            paste_or(region, image, instance.x, strip_y)
            cur_s = instance.x + image.width - 1
        encode_integer(enc, ia["IADS"], None)
    return region


def _signed_byte(value):
    return value & 0xFF


class EncodedDictionary:
    def __init__(self, data, new_symbols, exports, words):
        self.data = data
        self.new_symbols = new_symbols
        self.exports = exports
        self.words = words


def symbol_size(symbol):
    if isinstance(symbol, Aggregate):
        return symbol.width, symbol.height
    return symbol.bitmap.width, symbol.bitmap.height


def encode_symbol_dictionary(spec, input_symbols):
    """Returns the segment data (data header and arithmetic data) and the symbols."""
    num_new = sum(len(c) for c in spec.classes)
    total = len(input_symbols) + num_new
    code_length = symbol_code_length(total)
    contexts = EncoderContexts(code_length)
    ia = contexts.integer
    enc = MQEncoder()
    symbols = list(input_symbols)
    new_symbols = []
    height = 0
    for members in spec.classes:
        class_height = symbol_size(members[0])[1]
        encode_integer(enc, ia["IADH"], class_height - height)
        height = class_height
        width = 0
        for symbol in members:
            symbol_width, symbol_height = symbol_size(symbol)
            assert symbol_height == height, "height class mixes heights"
            encode_integer(enc, ia["IADW"], symbol_width - width)
            width = symbol_width
            if not spec.refagg:
                assert isinstance(symbol, Generic)
                encode_generic(enc, contexts.generic, symbol.bitmap, spec.template, spec.at)
                bitmap = symbol.bitmap
            elif isinstance(symbol, Refined):
                encode_integer(enc, ia["IAAI"], 1)
                encode_iaid(enc, contexts.iaid, code_length, symbol.reference)
                encode_integer(enc, ia["IARDX"], symbol.rdx)
                encode_integer(enc, ia["IARDY"], symbol.rdy)
                reference = symbol.reference_bitmap or symbols[symbol.reference]
                encode_refinement(enc, contexts.refine, symbol.bitmap, spec.rtemplate,
                                  spec.rat, reference, symbol.rdx, symbol.rdy)
                bitmap = symbol.bitmap
            else:
                assert isinstance(symbol, Aggregate)
                encode_integer(enc, ia["IAAI"], len(symbol.instances))
                bitmap = encode_text_region(enc, contexts, symbol.width, symbol.height,
                                            symbol.instances, symbols, code_length,
                                            spec.rtemplate, spec.rat)
            symbols.append(bitmap)
            new_symbols.append(bitmap)
        encode_integer(enc, ia["IADW"], None)

    # export runs, starting with a run of symbols not exported
    flags = spec.export
    if flags is None:
        flags = [0] * len(input_symbols) + [1] * num_new
    assert len(flags) == total
    runs = spec.export_runs
    if runs is None:
        runs = []
        current = 0
        position = 0
        while position < total:
            length = 0
            while position + length < total and flags[position + length] == current:
                length += 1
            runs.append(length)
            position += length
            current ^= 1
    for run in runs:
        encode_integer(enc, ia["IAEX"], run)
    arithmetic = enc.flush()

    exports = [symbols[k] for k in range(total) if flags[k]]
    num_exported = len(exports) if spec.num_exported is None else spec.num_exported
    header_new = num_new if spec.num_new is None else spec.num_new
    flag_word = (spec.refagg << 1) | (spec.template << 10) | (spec.rtemplate << 12)
    flag_word |= spec.extra_flags
    data = bytearray(flag_word.to_bytes(2, "big"))
    if spec.at_bytes is not None:
        data += spec.at_bytes
    else:
        data += bytes([_signed_byte(spec.at[0]), _signed_byte(spec.at[1])])
        if spec.refagg and spec.rtemplate == 0:
            data += bytes(_signed_byte(v) for v in spec.rat)
    data += num_exported.to_bytes(4, "big") + header_new.to_bytes(4, "big")
    data += arithmetic
    words = sum((b.width * b.height + 63) // 64 for b in new_symbols)
    return EncodedDictionary(bytes(data), new_symbols, exports, words)


def segment_header(number, seg_type, referred, data_length, page=1, page_long=False,
                   long_referred=False, retain=0):
    out = bytearray(number.to_bytes(4, "big"))
    out.append((0x40 if page_long else 0) | seg_type)
    count = len(referred)
    if long_referred or count > 4:
        out += ((7 << 29) | count).to_bytes(4, "big")
        out += bytes((count + 1 + 7) // 8)
    else:
        out.append((count << 5) | (retain & 0x1F))
    size = 1 if number <= 256 else 2 if number <= 65536 else 4
    for ref in referred:
        out += ref.to_bytes(size, "big")
    out += page.to_bytes(4 if page_long else 1, "big")
    out += data_length.to_bytes(4, "big")
    return bytes(out)


def dictionary_segment(spec, input_symbols):
    encoded = encode_symbol_dictionary(spec, input_symbols)
    header = segment_header(spec.number, 0, spec.referred, len(encoded.data),
                            page=spec.page, page_long=spec.page_long,
                            long_referred=spec.long_referred)
    return header + encoded.data, encoded
