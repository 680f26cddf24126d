"""Thrush-SDD reference model at the ports: host actions in, response beats and flags out."""

import sys

from jbig2 import (DecodeError, NoLimits, decode_symbol_dictionary, parse_dictionary_header,
                   parse_segment_header)

SYM_MAX_WIDTH = 384
MAX_HEIGHT = 511
INDEX_ENTRIES = 1024
STORE_WORDS = 6144
DICT_SLOTS = 16
MAX_SYMBOLS = 2048
MAX_REFERRED = 4
AGG_MAX = 256
WORDS_PER_BANK = 1024

PKT_NOP = 0x00
PKT_SEGMENT = 0x01
PKT_FETCH = 0x02
PKT_CONFIG = 0x03

CODE_OK = 0
CODE_NO_DICT = 1
CODE_RANGE = 2
CODE_ABORTED = 3
CODE_REJECTED = 4

CTRL_CLEAR_STORE = 0x01
CTRL_CLEAR_ERROR = 0x02
CTRL_RESYNC = 0x04
CTRL_CLEAR_FULL = 0x08


class Unspecified(Exception):
    """The stream depends on timing that the interface leaves open."""


class StoredDictionary:
    def __init__(self, number, exports, new_symbols, entries, words, bases, segment, sources):
        self.number = number
        self.exports = exports
        self.new_symbols = new_symbols
        self.entries = entries
        self.words = words
        # first store word of each new symbol, in decoding order
        self.bases = bases
        self.segment = segment
        # the stored dictionaries that gave the input symbols, in referred order
        self.sources = sources


class Response:
    def __init__(self, code, bitmap=None):
        self.code = code
        self.bitmap = bitmap

    def beats(self):
        beats = []
        width = height = 0
        if self.bitmap is not None:
            width, height = self.bitmap.width, self.bitmap.height
            pixels = self.bitmap.pixels()
            for start in range(0, len(pixels), 16):
                chunk = pixels[start:start + 16]
                word = 0
                for k, value in enumerate(chunk):
                    word |= value << (15 - k)
                beats.append(word)
        beats.append((self.code << 12) | (width & 0x3FF))
        beats.append((1 << 16) | (height & 0x1FF))
        return beats


class PendingFetch:
    """A fetch of the dictionary in progress, answered when its segment ends."""

    def __init__(self, index, after_data_header):
        self.index = index
        self.after_data_header = after_data_header
        self.response = None


class StoreLimits(NoLimits):
    def __init__(self, free_words, sym_max_width):
        self.free_words = free_words
        self.sym_max_width = sym_max_width
        self.words = 0
        self.bases = []
        self.pixels = 0
        self.rows = 0
        self.cycles = 0

    def height_class(self, height):
        if height > MAX_HEIGHT or height < 0:
            raise DecodeError("height class %d" % height)

    def symbol_width(self, width, height):
        if width < 0 or width > self.sym_max_width:
            raise DecodeError("symbol width %d" % width)

    def aggregate(self, width, height, instances):
        if instances < 1:
            raise DecodeError("REFAGGNINST of %d" % instances)
        if instances > 1 and (width > AGG_MAX or height > AGG_MAX):
            raise DecodeError("aggregate of %d x %d" % (width, height))
        self._aggregate = instances > 1

    def refined_size(self, width, height):
        super().refined_size(width, height)
        if width > self.sym_max_width or height > MAX_HEIGHT:
            raise DecodeError("refined instance of %d x %d" % (width, height))

    def new_symbol(self, width, height):
        need = (width * height + 63) // 64
        if self.words + need > self.free_words:
            raise DecodeError("no room for a %d x %d bitmap" % (width, height), full=True)
        self.bases.append(self.words)
        self.words += need
        if getattr(self, "_aggregate", False):
            # scratch clear and copy-out, four words a row
            self.cycles += 8 * height
            self._aggregate = False
        else:
            self.pixels += width * height
            self.rows += height
            self.cycles += width * height + 8 * height

    def instances(self, count, limit):
        super().instances(count, limit)
        self.cycles += 16

    def refined_size(self, width, height):
        super().refined_size(width, height)
        self.pixels += width * height
        self.rows += height
        self.cycles += width * height + 8 * height


class SddModel:
    def __init__(self, sym_max_width=SYM_MAX_WIDTH):
        self.sym_max_width = sym_max_width
        self.stat_error = 0
        self.stat_full = 0
        self.stored = []
        self.history = []
        self.responses = []
        self.events = []
        self.decoded_pixels = 0
        self.decoded_rows = 0
        self.decode_cycles = 0
        self.first_symbol = None
        self.new_symbol_count = 0
        self._packet = None
        self._segment_mode = "header"
        self._header_bytes = bytearray()
        self._segment = None
        self._data = bytearray()
        self._remaining = 0
        self._pending = []
        self._data_header_length = None
        # set while a decode may still run behind the stream, cleared by a wait
        self._decode_may_run = False
        # set with it where that decode ran out of store words, which sets stat_full at its end
        self._full_may_rise = False
        # set with it where that decode failed, which sets stat_error at its end
        self._error_may_rise = False
        # a CLEAR_ERROR came while the current segment's decode may have been running
        self._clear_error_in_decode = False
        self._recent_rejects = set()
        # a CLEAR_STORE came after the current dictionary's segment header and waits for its end
        self._clear_after_segment = False

    # store bookkeeping
    def used_entries(self):
        return sum(d.entries for d in self.stored)

    def used_words(self):
        return sum(d.words for d in self.stored)

    def find(self, number):
        for dictionary in self.stored:
            if dictionary.number == number:
                return dictionary
        return None

    def _error(self, reason, full=False):
        self.stat_error = 1
        if full:
            self.stat_full = 1
        self.events.append(("error", reason, full))

    # host actions
    def run(self, actions):
        for action in actions:
            kind = action[0]
            if kind == "byte":
                self.byte(action[1])
            elif kind == "wait":
                self.wait()
            elif kind == "pause":
                pass
            elif kind == "end":
                self.wait()
        return self

    def wait(self):
        if self._pending:
            raise Unspecified("wait with a fetch that waits on an unfinished segment")
        self._decode_may_run = False
        self._full_may_rise = False
        self._error_may_rise = False
        self._recent_rejects.clear()

    def byte(self, value):
        if self._packet is None:
            if value == PKT_NOP:
                return
            if value == PKT_SEGMENT:
                self._packet = [PKT_SEGMENT, None]
            elif value == PKT_FETCH:
                self._packet = [PKT_FETCH, bytearray()]
            elif value == PKT_CONFIG:
                self._packet = [PKT_CONFIG, bytearray()]
            else:
                self._error("unknown packet type 0x%02x" % value)
            return
        kind = self._packet[0]
        if kind == PKT_SEGMENT:
            if self._packet[1] is None:
                self._packet[1] = value + 1
                return
            self._packet[1] -= 1
            if self._packet[1] == 0:
                self._packet = None
            self._segment_byte(value)
        elif kind == PKT_FETCH:
            self._packet[1].append(value)
            if len(self._packet[1]) == 6:
                body = self._packet[1]
                self._packet = None
                self._fetch(int.from_bytes(body[0:4], "big"), int.from_bytes(body[4:6], "big"))
        else:
            self._packet[1].append(value)
            if len(self._packet[1]) == 2:
                address, data = self._packet[1]
                self._packet = None
                self._config(address, data)

    # configuration
    def _config(self, address, value):
        if address != 0x00:
            self._error("CONFIG register 0x%02x" % address)
            return
        if value & CTRL_CLEAR_ERROR:
            # A decode that fails sets stat_error when it ends, before or after the clear. Inside
            # the segment the outcome is not known yet, so it is judged when the segment ends.
            if self._error_may_rise:
                raise Unspecified("CLEAR_ERROR while a dictionary that fails may still decode")
            if self._segment_mode == "dict" and self._decode_begun():
                self._clear_error_in_decode = True
            self.stat_error = 0
            self.events.append(("clear_error",))
        if value & CTRL_CLEAR_FULL:
            # Inside a dictionary segment the refusal may come before or after the clear.
            if self._segment_mode == "dict":
                raise Unspecified("CLEAR_FULL inside a dictionary segment")
            if self._full_may_rise:
                raise Unspecified("CLEAR_FULL while a decode that runs out of words may go on")
            self.stat_full = 0
            self.events.append(("clear_full",))
        if value & CTRL_RESYNC:
            self._resync()
        if value & CTRL_CLEAR_STORE:
            # The dictionary whose segment header has ended is decoded first and then dropped.
            if self._segment_mode == "dict":
                self._clear_after_segment = True
            else:
                self._clear_store()

    def _clear_store(self):
        self.stored = []
        self.stat_full = 0
        self._full_may_rise = False
        self._clear_after_segment = False
        self.events.append(("clear_store",))

    def _decode_begun(self):
        return self._data_header_length is not None and len(self._data) >= self._data_header_length

    def _resync(self):
        if self._segment_mode == "dict":
            if (self._data_header_length is not None
                    and len(self._data) > self._data_header_length):
                raise Unspecified("RESYNC after a dictionary's arithmetic data has begun")
            self._answer_pending(None)
            if self._clear_after_segment:
                self._clear_store()
        elif self._decode_may_run:
            raise Unspecified("RESYNC while the last dictionary may still decode")
        self._segment_mode = "header"
        self._header_bytes = bytearray()
        self._segment = None
        self.events.append(("resync",))

    # fetches
    def _fetch(self, number, index):
        if self._segment_mode == "header" and self._header_bytes:
            if self.find(number) is None:
                raise Unspecified("fetch of an unknown dictionary inside a segment header")
        if number in self._recent_rejects:
            raise Unspecified("fetch of a rejected dictionary before a wait")
        if self._clear_after_segment:
            # behind a waiting clear the store is empty, and the dictionary in progress is dropped
            if self._segment.number == number:
                self.responses.append(Response(CODE_REJECTED))
            else:
                self.responses.append(Response(CODE_NO_DICT))
            return
        if (self._segment_mode == "dict" and self._segment.number == number):
            after = (self._data_header_length is not None
                     and len(self._data) >= self._data_header_length)
            pending = PendingFetch(index, after)
            self._pending.append(pending)
            self.responses.append(pending)
            return
        dictionary = self.find(number)
        self.responses.append(self._answer(dictionary, index))

    def _answer(self, dictionary, index):
        if dictionary is None:
            return Response(CODE_NO_DICT)
        if index >= len(dictionary.exports):
            return Response(CODE_RANGE)
        return Response(CODE_OK, dictionary.exports[index])

    def _answer_pending(self, dictionary):
        for pending in self._pending:
            if dictionary is None:
                if pending.after_data_header:
                    raise Unspecified("fetch of a dictionary after its rejection may see it gone")
                pending.response = Response(CODE_REJECTED)
            else:
                pending.response = self._answer(dictionary, pending.index)
        self._pending = []

    # segment stream
    def _segment_byte(self, value):
        mode = self._segment_mode
        if mode == "drop":
            return
        if mode == "skip":
            self._remaining -= 1
            if self._remaining == 0:
                self._segment_mode = "header"
            return
        if mode == "dict":
            self._data.append(value)
            if self._data_header_length is None:
                header = parse_dictionary_header(self._data)
                if header is not None:
                    self._data_header_length = header.length
            if len(self._data) == self._segment.data_length:
                self._finish_dictionary()
            return

        # the parser takes a header byte only after the previous decode has ended
        self._decode_may_run = False
        self._full_may_rise = False
        self._error_may_rise = False
        self._recent_rejects.clear()
        self._header_bytes.append(value)
        header, problem = parse_segment_header(self._header_bytes)
        if problem == "short":
            return
        raw = bytes(self._header_bytes)
        self._header_bytes = bytearray()
        if header is None:
            self._error(problem)
            self._segment_mode = "drop"
            return
        if header.data_length == 0xFFFFFFFF:
            self._error("data length 0xFFFFFFFF")
            self._segment_mode = "drop"
            return
        header.raw = raw
        self._segment = header
        if header.type != 0:
            self.events.append(("skip", header.number, header.type, header.data_length))
            if header.data_length:
                self._segment_mode = "skip"
                self._remaining = header.data_length
            return
        self._segment_mode = "dict"
        self._data = bytearray()
        self._data_header_length = None
        self._clear_error_in_decode = False
        if header.data_length == 0:
            self._finish_dictionary()

    def _finish_dictionary(self):
        segment = self._segment
        data = bytes(self._data)
        self._segment_mode = "header"
        self._decode_may_run = True
        try:
            stored = self._decode(segment, data)
        except DecodeError as reject:
            # The header checks also act once the data header is in, where the decode starts.
            if self._clear_error_in_decode:
                raise Unspecified("CLEAR_ERROR while a dictionary that fails may still decode")
            self._error("dictionary %d: %s" % (segment.number, reject.reason), reject.full)
            self._full_may_rise = reject.full and reject.during_decode
            self._error_may_rise = reject.during_decode
            self._recent_rejects.add(segment.number)
            self._answer_pending(None)
            if self._clear_after_segment:
                self._clear_store()
            return
        self.stored.append(stored)
        self.history.append(stored)
        self.events.append(("stored", segment.number, len(stored.new_symbols),
                            len(stored.exports)))
        self._answer_pending(stored)
        if self._clear_after_segment:
            self._clear_store()

    def _decode(self, segment, data):
        header = parse_dictionary_header(data)
        if header is None:
            raise DecodeError("data header longer than the segment")
        if header.huffman:
            raise DecodeError("SDHUFF = 1")
        if header.template == 0:
            raise DecodeError("SDTEMPLATE = 0")
        if header.context_used:
            raise DecodeError("bitmap coding context used")
        atx, aty = header.at
        if aty < -2 or aty > 0 or (aty == 0 and atx >= 0):
            raise DecodeError("generic AT pixel (%d, %d)" % header.at)
        if header.refagg and header.rtemplate == 0:
            ra1x, ra1y, ra2x, ra2y = header.rat
            if (ra1y < -1 or ra1y > 0 or (ra1y == 0 and ra1x >= 0) or ra2y < -1 or ra2y > 1
                    or ra2x < -1 or ra2x > 1):
                raise DecodeError("refinement AT pixels %s" % (header.rat,))
        if segment.referred_count > MAX_REFERRED:
            raise DecodeError("%d referred-to segments" % segment.referred_count)
        if self.find(segment.number) is not None:
            raise DecodeError("segment number %d is already stored" % segment.number)
        inputs = []
        sources = []
        for number in segment.referred:
            dictionary = self.find(number)
            if dictionary is None:
                raise DecodeError("referred-to segment %d is not a stored dictionary" % number)
            inputs.extend(dictionary.exports)
            sources.append(dictionary)
        if len(inputs) + header.num_new > MAX_SYMBOLS:
            raise DecodeError("%d input and %d new symbols" % (len(inputs), header.num_new))
        if header.num_new + header.num_exported > INDEX_ENTRIES - self.used_entries():
            raise DecodeError("index entries", full=True)
        if len(self.stored) >= DICT_SLOTS:
            raise DecodeError("dictionary slots", full=True)

        limits = StoreLimits(STORE_WORDS - self.used_words(), self.sym_max_width)
        try:
            result = decode_symbol_dictionary(data, header, inputs, limits)
        except DecodeError as reject:
            reject.during_decode = True
            raise
        base = self.used_words()
        self.decoded_pixels += limits.pixels
        self.decoded_rows += limits.rows
        self.decode_cycles += limits.cycles
        self.new_symbol_count += len(result.new_symbols)
        if self.first_symbol is None and result.new_symbols:
            self.first_symbol = result.new_symbols[0]
        stored = StoredDictionary(segment.number, result.exports, result.new_symbols,
                                  header.num_new + header.num_exported, limits.words,
                                  [base + b for b in limits.bases], segment.raw + data,
                                  sources)
        stored.refagg = header.refagg
        stored.rtemplate = header.rtemplate
        stored.refined_instances = result.refined_instances
        return stored

    # results
    def beats(self):
        out = []
        for response in self.responses:
            if isinstance(response, PendingFetch):
                if response.response is None:
                    raise Unspecified("a fetch waits on a segment that never ends")
                response = response.response
            out.extend(response.beats())
        return out

    def codes(self):
        out = []
        for response in self.responses:
            if isinstance(response, PendingFetch):
                response = response.response
            out.append(response.code)
        return out


def parse_actions(lines):
    actions = []
    for line in lines:
        line = line.split("//")[0].strip()
        if not line:
            continue
        word = int(line, 16)
        if word < 0x100:
            actions.append(("byte", word))
        elif word < 0x200:
            actions.append(("pause", word & 0xFF))
        elif word == 0x200:
            actions.append(("wait",))
        elif word == 0x3FF:
            actions.append(("end",))
            break
        else:
            raise ValueError("bad action word %03x" % word)
    return actions


def main(argv):
    if len(argv) != 2:
        print("usage: sdd_model.py NAME.in.hex")
        return 2
    with open(argv[1]) as handle:
        actions = parse_actions(handle)
    model = SddModel().run(actions)
    for beat in model.beats():
        print("%05x" % beat)
    print("stat_error=%d stat_full=%d stored=%d" % (model.stat_error, model.stat_full,
                                                     len(model.stored)), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
