"""JBIG2 symbol dictionary decoding (ITU-T T.88), arithmetic coding only."""

# Qe, NMPS, NLPS, SWITCH (T.88 Annex E, Table E.1)
QE_TABLE = (
    (0x5601, 1, 1, 1), (0x3401, 2, 6, 0), (0x1801, 3, 9, 0), (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0), (0x0221, 38, 33, 0), (0x5601, 7, 6, 1), (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

INT_PROCEDURES = ("IADH", "IADW", "IAEX", "IAAI", "IADT", "IAFS", "IADS", "IAIT",
                  "IARI", "IARDW", "IARDH", "IARDX", "IARDY")

OOB = None


class DecodeError(Exception):
    """Raised by a limit check to reject the dictionary being decoded."""

    def __init__(self, reason, full=False):
        super().__init__(reason)
        self.reason = reason
        self.full = full
        # set where the store ran out during decoding rather than in the checks before it
        self.during_decode = False


class Bitmap:
    def __init__(self, width, height, rows=None):
        self.width = width
        self.height = height
        if rows is None:
            rows = [bytearray(width) for _ in range(height)]
        self.rows = rows

    def __eq__(self, other):
        return (isinstance(other, Bitmap) and self.width == other.width
                and self.height == other.height and self.rows == other.rows)

    def __repr__(self):
        return "Bitmap(%d x %d)" % (self.width, self.height)

    def pixels(self):
        out = bytearray()
        for row in self.rows:
            out += row
        return out

    def copy(self):
        return Bitmap(self.width, self.height, [bytearray(r) for r in self.rows])


# MQ decoder, T.88 E.3
class MQDecoder:
    def __init__(self, data, start=0, end=None):
        self.data = data
        self.end = len(data) if end is None else end
        self.bp = start
        # C is kept inverted against the encoder's register (T.88 Figure E.20)
        self.c = (self._byte(self.bp) ^ 0xFF) << 16
        self.ct = 0
        self._bytein()
        self.c = (self.c << 7) & 0xFFFFFFFF
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        # bytes past the segment's data read as 0xFF, so they act as a marker
        if position < self.end:
            return self.data[position]
        return 0xFF

    def _bytein(self):
        if self._byte(self.bp) == 0xFF:
            if self._byte(self.bp + 1) > 0x8F:
                self.ct = 8
            else:
                self.bp += 1
                self.c += 0xFE00 - (self._byte(self.bp) << 9)
                self.ct = 7
        else:
            self.bp += 1
            self.c += 0xFF00 - (self._byte(self.bp) << 8)
            self.ct = 8

    def decode(self, states, cx):
        state = states[cx]
        index = state >> 1
        mps = state & 1
        qe, nmps, nlps, switch = QE_TABLE[index]
        a = self.a - qe
        if (self.c >> 16) < a:
            if a & 0x8000:
                self.a = a
                return mps
            if a < qe:
                bit = 1 - mps
                states[cx] = (nlps << 1) | (mps ^ switch)
            else:
                bit = mps
                states[cx] = (nmps << 1) | mps
        else:
            self.c -= a << 16
            if a < qe:
                a = qe
                bit = mps
                states[cx] = (nmps << 1) | mps
            else:
                a = qe
                bit = 1 - mps
                states[cx] = (nlps << 1) | (mps ^ switch)

        # renormalize
        c = self.c
        while not a & 0x8000:
            if self.ct == 0:
                self.c = c
                self._bytein()
                c = self.c
            a <<= 1
            c = (c << 1) & 0xFFFFFFFF
            self.ct -= 1
        self.a = a
        self.c = c
        return bit


# integer decoding, T.88 A.2 and A.3
def decode_integer(mq, states):
    prev = 1

    def bit():
        nonlocal prev
        value = mq.decode(states, prev)
        if prev < 256:
            prev = (prev << 1) | value
        else:
            prev = (((prev << 1) | value) & 511) | 256
        return value

    sign = bit()
    if not bit():
        length, offset = 2, 0
    elif not bit():
        length, offset = 4, 4
    elif not bit():
        length, offset = 6, 20
    elif not bit():
        length, offset = 8, 84
    elif not bit():
        length, offset = 12, 340
    else:
        length, offset = 32, 4436
    value = 0
    for _ in range(length):
        value = (value << 1) | bit()
    value += offset
    if not sign:
        return value
    if value == 0:
        return OOB
    return -value


def decode_value(mq, states):
    value = decode_integer(mq, states)
    if value is OOB:
        raise DecodeError("out-of-band value where a number is required")
    return value


def decode_iaid(mq, states, code_length):
    prev = 1
    for _ in range(code_length):
        prev = (prev << 1) | mq.decode(states, prev)
    return prev - (1 << code_length)


def symbol_code_length(count):
    length = 0
    while (1 << length) < count:
        length += 1
    return length


class ContextSet:
    """Every context of one dictionary; they start at state 0 and live for the segment."""

    def __init__(self, code_length=0):
        self.integer = {name: bytearray(512) for name in INT_PROCEDURES}
        self.iaid = bytearray(1 << code_length)
        self.generic = bytearray(1 << 16)
        self.refine = bytearray(1 << 13)
        self.refined_instances = 0


PAD = 132


# generic region, T.88 6.2.5 with TPGDON = 0
def decode_generic(mq, states, width, height, template, at):
    atx, aty = at
    zero = bytearray(width + 2 * PAD)
    rows = []
    for y in range(height):
        cur = bytearray(width + 2 * PAD)
        up1 = rows[y - 1] if y >= 1 else zero
        up2 = rows[y - 2] if y >= 2 else zero
        if aty == 0:
            atrow = cur
        elif y + aty >= 0:
            atrow = rows[y + aty]
        else:
            atrow = zero
        decode = mq.decode
        if template == 1:
            for p in range(PAD, PAD + width):
                cx = (cur[p - 1] | cur[p - 2] << 1 | cur[p - 3] << 2 | atrow[p + atx] << 3
                      | up1[p + 2] << 4 | up1[p + 1] << 5 | up1[p] << 6 | up1[p - 1] << 7
                      | up1[p - 2] << 8 | up2[p + 2] << 9 | up2[p + 1] << 10
                      | up2[p] << 11 | up2[p - 1] << 12)
                cur[p] = decode(states, cx)
        elif template == 2:
            for p in range(PAD, PAD + width):
                cx = (cur[p - 1] | cur[p - 2] << 1 | atrow[p + atx] << 2
                      | up1[p + 1] << 3 | up1[p] << 4 | up1[p - 1] << 5 | up1[p - 2] << 6
                      | up2[p + 1] << 7 | up2[p] << 8 | up2[p - 1] << 9)
                cur[p] = decode(states, cx)
        elif template == 3:
            for p in range(PAD, PAD + width):
                cx = (cur[p - 1] | cur[p - 2] << 1 | cur[p - 3] << 2 | cur[p - 4] << 3
                      | atrow[p + atx] << 4 | up1[p + 1] << 5 | up1[p] << 6
                      | up1[p - 1] << 7 | up1[p - 2] << 8 | up1[p - 3] << 9)
                cur[p] = decode(states, cx)
        else:
            raise ValueError("generic template %d is not supported" % template)
        rows.append(cur)
    return Bitmap(width, height, [bytearray(r[PAD:PAD + width]) for r in rows])


def _shifted_row(reference, ry, dx, width):
    """Reference row ry moved right by dx, laid out like a padded current row."""
    out = bytearray(width + 2 * PAD)
    if 0 <= ry < reference.height:
        low = max(-PAD, dx)
        high = min(width + PAD, reference.width + dx)
        if low < high:
            out[low + PAD:high + PAD] = reference.rows[ry][low - dx:high - dx]
    return out


# refinement region, T.88 6.3.5 with TPGRON = 0
def decode_refinement(mq, states, width, height, template, rat, reference, dx, dy):
    ra1x, ra1y, ra2x, ra2y = rat
    zero = bytearray(width + 2 * PAD)
    rows = []
    for y in range(height):
        cur = bytearray(width + 2 * PAD)
        up1 = rows[y - 1] if y >= 1 else zero
        ref_up = _shifted_row(reference, y - dy - 1, dx, width)
        ref_mid = _shifted_row(reference, y - dy, dx, width)
        ref_down = _shifted_row(reference, y - dy + 1, dx, width)
        decode = mq.decode
        if template == 0:
            if ra1y == 0:
                atrow = cur
            elif y + ra1y >= 0:
                atrow = rows[y + ra1y]
            else:
                atrow = zero
            ref_at = _shifted_row(reference, y - dy + ra2y, dx, width)
            for p in range(PAD, PAD + width):
                cx = (cur[p - 1] | up1[p + 1] << 1 | up1[p] << 2 | atrow[p + ra1x] << 3
                      | ref_down[p + 1] << 4 | ref_down[p] << 5 | ref_down[p - 1] << 6
                      | ref_mid[p + 1] << 7 | ref_mid[p] << 8 | ref_mid[p - 1] << 9
                      | ref_up[p + 1] << 10 | ref_up[p] << 11 | ref_at[p + ra2x] << 12)
                cur[p] = decode(states, cx)
        else:
            for p in range(PAD, PAD + width):
                cx = (cur[p - 1] | up1[p + 1] << 1 | up1[p] << 2 | up1[p - 1] << 3
                      | ref_down[p + 1] << 4 | ref_down[p] << 5 | ref_mid[p + 1] << 6
                      | ref_mid[p] << 7 | ref_mid[p - 1] << 8 | ref_up[p] << 9)
                cur[p] = decode(states, cx)
        rows.append(cur)
    return Bitmap(width, height, [bytearray(r[PAD:PAD + width]) for r in rows])


def combine_or(target, source, left, top):
    for y in range(source.height):
        ty = top + y
        if ty < 0 or ty >= target.height:
            continue
        low = max(0, -left)
        high = min(source.width, target.width - left)
        if low >= high:
            continue
        row = target.rows[ty]
        src = source.rows[y]
        for x in range(low, high):
            if src[x]:
                row[left + x] = 1


class NoLimits:
    def height_class(self, height):
        pass

    def symbol_width(self, width, height):
        pass

    def aggregate(self, width, height, instances):
        pass

    def symbol_id(self, ident, available):
        if ident >= available:
            raise DecodeError("symbol ID %d names a symbol not yet decoded" % ident)

    def new_symbol(self, width, height):
        pass

    def instances(self, count, limit):
        if count > limit:
            raise DecodeError("aggregate holds more instances than REFAGGNINST")

    def refined_size(self, width, height):
        if width < 0 or height < 0:
            raise DecodeError("refined instance of negative size")


# text region for aggregates, T.88 6.4 with the settings of 6.5.8.2
def decode_text_region(mq, contexts, width, height, instances, symbols, available,
                       code_length, rtemplate, rat, limits):
    ia = contexts.integer
    region = Bitmap(width, height)
    strip_t = -decode_value(mq, ia["IADT"])
    first_s = 0
    count = 0
    while count < instances:
        strip_t += decode_value(mq, ia["IADT"])
        first = True
        while True:
            if first:
                first_s += decode_value(mq, ia["IAFS"])
                cur_s = first_s
                first = False
            else:
                delta = decode_integer(mq, ia["IADS"])
                if delta is OOB:
                    break
                cur_s += delta
            limits.instances(count + 1, instances)
            ident = decode_iaid(mq, contexts.iaid, code_length)
            limits.symbol_id(ident, available)
            base = symbols[ident]
            if decode_value(mq, ia["IARI"]):
                contexts.refined_instances += 1
                rdw = decode_value(mq, ia["IARDW"])
                rdh = decode_value(mq, ia["IARDH"])
                rdx = decode_value(mq, ia["IARDX"])
                rdy = decode_value(mq, ia["IARDY"])
                limits.refined_size(base.width + rdw, base.height + rdh)
                image = decode_refinement(mq, contexts.refine, base.width + rdw,
                                          base.height + rdh, rtemplate, rat, base,
                                          (rdw >> 1) + rdx, (rdh >> 1) + rdy)
            else:
                image = base
            combine_or(region, image, cur_s, strip_t)
            cur_s += image.width - 1
            count += 1
    return region


class DictionaryHeader:
    def __init__(self):
        self.flags = 0
        self.huffman = 0
        self.refagg = 0
        self.template = 0
        self.rtemplate = 0
        self.context_used = 0
        self.at = (0, 0)
        self.at_extra = ()
        self.rat = (-1, -1, -1, -1)
        self.num_exported = 0
        self.num_new = 0
        self.length = 0


def _signed(byte):
    return byte - 256 if byte >= 128 else byte


def parse_dictionary_header(data):
    """Data header of a symbol dictionary segment (T.88 7.4.2.1). None if data is short."""
    header = DictionaryHeader()
    if len(data) < 2:
        return None
    flags = data[0] << 8 | data[1]
    header.flags = flags
    header.huffman = flags & 1
    header.refagg = (flags >> 1) & 1
    header.context_used = (flags >> 8) & 1
    header.template = (flags >> 10) & 3
    header.rtemplate = (flags >> 12) & 1
    offset = 2
    if not header.huffman:
        at_bytes = 8 if header.template == 0 else 2
        if len(data) < offset + at_bytes:
            return None
        values = [_signed(b) for b in data[offset:offset + at_bytes]]
        header.at = (values[0], values[1])
        header.at_extra = tuple(values[2:])
        offset += at_bytes
    if header.refagg and header.rtemplate == 0:
        if len(data) < offset + 4:
            return None
        header.rat = tuple(_signed(b) for b in data[offset:offset + 4])
        offset += 4
    if len(data) < offset + 8:
        return None
    header.num_exported = int.from_bytes(data[offset:offset + 4], "big")
    header.num_new = int.from_bytes(data[offset + 4:offset + 8], "big")
    header.length = offset + 8
    return header


class DictionaryResult:
    def __init__(self, new_symbols, exports, export_sources, refined_instances):
        self.new_symbols = new_symbols
        self.exports = exports
        # export_sources[k] = index into input + new symbols
        self.export_sources = export_sources
        # refined instances inside aggregates
        self.refined_instances = refined_instances


# symbol dictionary, T.88 6.5.5 with SDHUFF = 0
def decode_symbol_dictionary(data, header, input_symbols, limits=None):
    if limits is None:
        limits = NoLimits()
    num_inputs = len(input_symbols)
    total = num_inputs + header.num_new
    code_length = symbol_code_length(total)
    contexts = ContextSet(code_length)
    ia = contexts.integer
    mq = MQDecoder(data, header.length)
    symbols = list(input_symbols)
    new_symbols = []
    height = 0
    while len(new_symbols) < header.num_new:
        height += decode_value(mq, ia["IADH"])
        limits.height_class(height)
        width = 0
        while True:
            delta = decode_integer(mq, ia["IADW"])
            if delta is OOB:
                break
            if len(new_symbols) >= header.num_new:
                raise DecodeError("more symbols than SDNUMNEWSYMS")
            width += delta
            limits.symbol_width(width, height)
            if not header.refagg:
                limits.new_symbol(width, height)
                bitmap = decode_generic(mq, contexts.generic, width, height,
                                        header.template, header.at)
            else:
                count = decode_value(mq, ia["IAAI"])
                limits.aggregate(width, height, count)
                limits.new_symbol(width, height)
                available = num_inputs + len(new_symbols)
                if count == 1:
                    ident = decode_iaid(mq, contexts.iaid, code_length)
                    limits.symbol_id(ident, available)
                    rdx = decode_value(mq, ia["IARDX"])
                    rdy = decode_value(mq, ia["IARDY"])
                    bitmap = decode_refinement(mq, contexts.refine, width, height,
                                               header.rtemplate, header.rat,
                                               symbols[ident], rdx, rdy)
                else:
                    bitmap = decode_text_region(mq, contexts, width, height, count,
                                                symbols, available, code_length,
                                                header.rtemplate, header.rat, limits)
            symbols.append(bitmap)
            new_symbols.append(bitmap)

    # export flags
    sources = []
    index = 0
    flag = 0
    while index < total:
        run = decode_integer(mq, ia["IAEX"])
        if run is OOB or run < 0 or index + run > total:
            raise DecodeError("export runs do not add up to the symbol count")
        if flag:
            sources.extend(range(index, index + run))
        index += run
        flag ^= 1
    if len(sources) != header.num_exported:
        raise DecodeError("%d symbols exported, SDNUMEXSYMS is %d"
                          % (len(sources), header.num_exported))
    return DictionaryResult(new_symbols, [symbols[k] for k in sources], sources,
                            contexts.refined_instances)


# segment header, T.88 7.2
class SegmentHeader:
    def __init__(self):
        self.number = 0
        self.flags = 0
        self.type = 0
        self.page_long = 0
        self.referred_count = 0
        self.referred = []
        self.page = 0
        self.data_length = 0
        self.length = 0


def parse_segment_header(data, offset=0):
    """Returns (SegmentHeader, None), (None, 'short') or (None, reason) for a bad field."""
    def need(count):
        return offset + count <= len(data)

    header = SegmentHeader()
    start = offset
    if not need(6):
        return None, "short"
    header.number = int.from_bytes(data[offset:offset + 4], "big")
    header.flags = data[offset + 4]
    header.type = header.flags & 0x3F
    header.page_long = (header.flags >> 6) & 1
    offset += 5
    count = data[offset] >> 5
    if count in (5, 6):
        return None, "referred-to count field of %d" % count
    if count == 7:
        if not need(4):
            return None, "short"
        count = int.from_bytes(data[offset:offset + 4], "big") & 0x1FFFFFFF
        offset += 4 + (count + 1 + 7) // 8
    else:
        offset += 1
    header.referred_count = count
    size = 1 if header.number <= 256 else 2 if header.number <= 65536 else 4
    if not need(count * size):
        return None, "short"
    for _ in range(count):
        header.referred.append(int.from_bytes(data[offset:offset + size], "big"))
        offset += size
    page_size = 4 if header.page_long else 1
    if not need(page_size + 4):
        return None, "short"
    header.page = int.from_bytes(data[offset:offset + page_size], "big")
    offset += page_size
    header.data_length = int.from_bytes(data[offset:offset + 4], "big")
    offset += 4
    header.length = offset - start
    return header, None
