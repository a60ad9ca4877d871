#!/usr/bin/env python3
# ============================================================================
# decoder_cases.py
# Decoder unit test streams from zlib and by hand
# ============================================================================
"""Writes one job per line:

  name length code flags stream output

code is the expected decoder code, or -1 when the model alone decides. flags
is a comma-separated list or "-": "back" grants the job as soon as ready
allows after the job before it, "stall" expects the symbol loop to wait on the
group credit, "chain=N" expects a run of N copy cycles of two 4-byte matches
each, "pairs=N" a group of N pairs, and "alone" out_last in a cycle of its
own after the last bytes. stream and output are hex, "-" when empty, and output is "*" when only
the model gives it. A line

  corpus class length count flags

asks the bench for count engine streams of that corpus class and length;
there "pace" adds the jobs to a set that must keep 6 bytes per occupied cycle.

zlib streams come from compressobj with raw Deflate (wbits -15) and Z_FIXED,
which gives one final fixed-code block for these input sizes; each is checked
to be one. Hand-built streams are written bit by bit, and the bit offset of
every symbol that a case is about is checked here as it is written."""

import argparse
import random
import re
import zlib

# ----------------------------------------------------------------------------
# Fixed-code bit writer
# ----------------------------------------------------------------------------

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31, 35, 43, 51, 59,
               67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193, 257, 385,
                 513, 769, 1025, 1537, 2049, 3073, 4097, 6145, 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]

OK, STORED, DYNAMIC, RESERVED, NOT_FINAL = 0x00, 0x01, 0x02, 0x03, 0x04
BAD_LENGTH, BAD_DISTANCE, TOO_FAR, LONG, SHORT = 0x05, 0x06, 0x07, 0x08, 0x09
TRUNCATED, TRAILING = 0x0A, 0x0B


def length_code(length):
    if length == 258:
        return 28
    return max(c for c in range(28) if LENGTH_BASE[c] <= length)


def distance_code(distance):
    return max(c for c in range(30) if DISTANCE_BASE[c] <= distance)


def literal_bits(value):
    return 8 if value < 144 else 9


def pair_bits(length, distance):
    code = length_code(length)
    return (7 if code < 23 else 8) + LENGTH_EXTRA[code] + 5 + DISTANCE_EXTRA[distance_code(distance)]


class Bits:
    def __init__(self):
        self.bits = []
        self.out = bytearray()
        self.kept = None

    @property
    def at(self):
        return len(self.bits)

    def put(self, value, count):
        self.bits += [(value >> i) & 1 for i in range(count)]

    def code(self, value, count):
        self.bits += [(value >> i) & 1 for i in reversed(range(count))]

    def header(self, final=1, kind=1):
        self.put(final, 1)
        self.put(kind, 2)

    def symbol(self, value):
        if value < 144:
            self.code(0x30 + value, 8)
        elif value < 256:
            self.code(0x190 + value - 144, 9)
        elif value < 280:
            self.code(value - 256, 7)
        else:
            self.code(0xC0 + value - 280, 8)

    def literals(self, data):
        for byte in data:
            self.symbol(byte)
            self.out.append(byte)

    def match(self, length, distance):
        code = length_code(length)
        self.symbol(257 + code)
        self.put(length - LENGTH_BASE[code], LENGTH_EXTRA[code])
        dcode = distance_code(distance)
        self.code(dcode, 5)
        self.put(distance - DISTANCE_BASE[dcode], DISTANCE_EXTRA[dcode])
        for _ in range(length):
            self.out.append(self.out[-distance] if distance <= len(self.out) else 0)

    def end(self):
        self.symbol(256)

    def fail_here(self):
        """The output that the decoder gives ahead of the failing symbol."""
        self.kept = bytes(self.out)

    def align(self, offset, minimum=63, seed=0):
        """Literals of 8 and 9 bits up to the next bit at offset within a word."""
        delta = (offset - self.at) % 64
        while delta < minimum or delta < 9 * (delta % 8):
            delta += 64
        nine = delta % 8
        eight = (delta - 9 * nine) // 8
        data = [0x41 + (seed + i) % 26 for i in range(eight)] + [0x90 + (seed + i) % 100 for i in range(nine)]
        random.Random(seed * 977 + offset).shuffle(data)
        self.literals(bytes(data))
        assert self.at % 64 == offset

    def to_byte(self, rest):
        """Fewest 9-bit literals that bring the bit position to rest modulo 8."""
        self.literals(bytes(0xA0 + i for i in range((rest - self.at) % 8)))
        assert self.at % 8 == rest

    def stream(self, pad=0):
        bits = self.bits + [pad & 1] * ((-len(self.bits)) % 8)
        return bytes(sum(bits[i + j] << j for j in range(8)) for i in range(0, len(bits), 8))


class Case:
    def __init__(self, name, length, code, stream, output, flags=()):
        self.name, self.length, self.code = name, length, code
        self.stream, self.output, self.flags = stream, output, list(flags)

    def line(self):
        output = "*" if self.output is None else (self.output.hex() or "-")
        return (f"{self.name} {self.length} {self.code} {','.join(self.flags) or '-'} "
                f"{self.stream.hex() or '-'} {output}")


def built(name, w, code, length=None, more=0, flags=(), pad=0, tail=b"", cut=None, setbit=None):
    data = bytearray(w.stream(pad) + tail)
    if setbit is not None:
        data[setbit // 8] |= 1 << (setbit % 8)
    if cut is not None:
        assert cut < len(data)
        data = data[:cut]
    output = w.kept if w.kept is not None else bytes(w.out)
    return Case(name, len(output) + more if length is None else length, code, bytes(data), output, flags)


# ----------------------------------------------------------------------------
# Every code of table 6.1
# ----------------------------------------------------------------------------

def code_cases():
    cases = []

    def add(name, code, build, **options):
        w = Bits()
        build(w)
        cases.append(built(name, w, code, **options))

    # Accepted
    add("ok_literals_and_match", OK, lambda w: (w.header(), w.literals(b"abc"), w.match(6, 3), w.end()))
    add("ok_distance_equals_output", OK, lambda w: (w.header(), w.literals(b"abcd"), w.match(4, 4), w.end()))
    add("ok_match_ends_at_length", OK, lambda w: (w.header(), w.literals(b"ab"), w.match(258, 2), w.end()))

    # Block header, BTYPE checked ahead of BFINAL
    add("stored", STORED, lambda w: (w.header(1, 0), w.put(0, 5), w.put(4, 16), w.put(0xFFFB, 16), w.put(0x64636261, 32)), length=4)
    add("stored_not_final", STORED, lambda w: (w.header(0, 0), w.put(0, 13)), length=2)
    add("dynamic", DYNAMIC, lambda w: (w.header(1, 2), w.put(0x1F, 14)), length=4)
    add("dynamic_not_final", DYNAMIC, lambda w: (w.header(0, 2), w.put(0, 13)), length=4)
    add("reserved", RESERVED, lambda w: (w.header(1, 3), w.fail_here(), w.literals(b"ab"), w.end()), length=2)
    add("reserved_not_final", RESERVED, lambda w: (w.header(0, 3), w.fail_here(), w.literals(b"ab"), w.end()), length=2)
    add("not_final", NOT_FINAL, lambda w: (w.header(0, 1), w.fail_here(), w.literals(b"ab"), w.end()), length=2)
    add("header_one_byte", DYNAMIC, lambda w: (w.header(1, 2), w.put(0, 5)), length=1)

    # Length symbols 286 and 287, failing once their 8 code bits are in
    add("length_286", BAD_LENGTH, lambda w: (w.header(), w.literals(b"abc"), w.fail_here(), w.symbol(286), w.code(0, 5)), length=6)
    add("length_287_first", BAD_LENGTH, lambda w: (w.header(), w.fail_here(), w.symbol(287), w.put(0, 24)), length=6)
    add("length_286_at_stream_end", BAD_LENGTH, lambda w: (w.header(), w.literals(b"ab"), w.to_byte(0), w.fail_here(), w.symbol(286)), more=3)
    add("length_287_across_word", BAD_LENGTH, lambda w: (w.header(), w.align(60), w.fail_here(), w.symbol(287), w.put(0, 8)), more=5)

    # Distance codes 30 and 31, taken with no extra bits
    add("distance_30", BAD_DISTANCE, lambda w: (w.header(), w.literals(b"abc"), w.fail_here(), w.symbol(257), w.code(30, 5), w.end()), length=6)
    add("distance_31_long_length", BAD_DISTANCE, lambda w: (w.header(), w.literals(b"a"), w.fail_here(), w.symbol(284), w.put(31, 5), w.code(31, 5), w.end()), length=2)
    add("distance_30_at_stream_end", BAD_DISTANCE, lambda w: (w.header(), w.literals(b"abcd"), w.to_byte(4), w.fail_here(), w.symbol(257), w.code(30, 5)), more=4)
    add("distance_31_across_word", BAD_DISTANCE, lambda w: (w.header(), w.align(58), w.fail_here(), w.symbol(258), w.code(31, 5), w.end()), more=4)

    # Distance larger than the output, checked ahead of the length
    add("too_far", TOO_FAR, lambda w: (w.header(), w.literals(b"abcd"), w.fail_here(), w.match(4, 5), w.end()), length=8)
    add("too_far_first_symbol", TOO_FAR, lambda w: (w.header(), w.fail_here(), w.match(3, 1), w.end()), length=3)
    add("too_far_and_long", TOO_FAR, lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.match(258, 3), w.end()), length=4)
    add("too_far_4097", TOO_FAR, lambda w: (w.header(), w.literals(b"q"), w.match(258, 1), w.fail_here(), w.match(3, 4097), w.end()), length=300)

    # Output past n
    add("literal_past_n", LONG, lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.literals(b"c"), w.end()), length=2)
    add("match_past_n_by_one", LONG, lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.match(9, 2), w.end()), length=10)
    add("nine_bit_literal_past_n", LONG, lambda w: (w.header(), w.literals(bytes([200])), w.fail_here(), w.literals(bytes([201])), w.end()), length=1)
    add("match_past_4096", LONG, lambda w: (w.header(), w.literals(b"z"), [w.match(258, 1) for _ in range(15)], w.fail_here(), w.match(258, 1), w.end()), length=4096)

    # End-of-block with fewer than n bytes
    add("short_by_one", SHORT, lambda w: (w.header(), w.literals(b"abc"), w.end()), length=4)
    add("short_empty", SHORT, lambda w: (w.header(), w.end()), length=1)
    add("short_with_padding_set", SHORT, lambda w: (w.header(), w.literals(b"a"), w.end()), length=2, pad=1)
    add("short_with_trailing_word", SHORT, lambda w: (w.header(), w.literals(b"a"), w.end()), length=2, tail=bytes(8))

    # Truncation, ahead of every other check of the symbol
    add("empty_stream", TRUNCATED, lambda w: None, length=1)
    add("header_only", TRUNCATED, lambda w: (w.header(), w.put(0, 5)), length=1)
    add("literal_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.literals(bytes([205]))), length=4, cut=3)
    add("end_of_block_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.put(0, 2)), length=2)
    add("length_extra_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"abcd"), w.to_byte(0), w.fail_here(), w.symbol(284), w.put(3, 5), w.code(0, 5)), more=300, cut=11)
    add("distance_code_cut", TRUNCATED, lambda w: (w.header(), w.literals(bytes([200, 201])), w.fail_here(), w.match(3, 2), w.end()), length=10, cut=4)
    add("distance_extra_cut_too_far", TRUNCATED, lambda w: (w.header(), w.literals(b"abcd"), w.to_byte(4), w.fail_here(), w.symbol(257), w.code(22, 5), w.put(0, 10)), more=4, cut=7)
    add("length_286_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"a"), w.to_byte(4), w.fail_here(), w.symbol(286)), more=4, cut=3)
    add("distance_30_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"abcd"), w.to_byte(7), w.fail_here(), w.symbol(257), w.code(30, 5)), more=4, cut=10)
    add("too_long_and_cut", TRUNCATED, lambda w: (w.header(), w.literals(b"abcdef"), w.to_byte(6), w.fail_here(), w.match(258, 1)), more=3, cut=11)

    # TRAILING_DATA: one extra byte, one extra word, each padding bit in turn
    add("trailing_byte", TRAILING, lambda w: (w.header(), w.literals(b"ab"), w.end()), tail=b"\x00")
    add("trailing_byte_set", TRAILING, lambda w: (w.header(), w.literals(b"ab"), w.end()), tail=b"\x80")
    add("trailing_word", TRAILING, lambda w: (w.header(), w.literals(b"xyz"), w.end()), tail=bytes(8))
    add("trailing_word_after_full_word", TRAILING, lambda w: (w.header(), w.align(57), w.end()), tail=bytes(8))
    add("trailing_word_after_byte_end", TRAILING, lambda w: (w.header(), w.align(1), w.end()), tail=bytes(8))
    for used in range(1, 8):
        for bit in range(8 - used):
            def build(w, used=used):
                w.header()
                w.align((used - 7) % 8)
                w.end()
                assert w.at % 8 == used
            w = Bits()
            build(w)
            cases.append(built(f"padding_{8 - used}_bit_{bit}", w, TRAILING, setbit=w.at + bit))
    return cases


# ----------------------------------------------------------------------------
# Structure of groups and the copy stage
# ----------------------------------------------------------------------------

def seed_bytes(count, seed):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(count))


def crossing_cases():
    cases = []

    # One long pair per start offset, 13 + 15 bits, distance 3100
    for offset in range(33, 64):
        w = Bits()
        w.header()
        w.literals(seed_bytes(64, offset))
        for _ in range(12):
            w.match(258, 64)
        w.align(offset, seed=offset)
        assert pair_bits(257, 3100) == 28
        w.match(257, 3100)
        w.literals(b"end")
        w.end()
        cases.append(built(f"cross_long_{offset}", w, OK))

    # Shorter pairs, every start offset in one stream each
    for length, distance, label in ((20, 100, "medium"), (3, 1, "short"), (3, 3500, "far")):
        w = Bits()
        w.header()
        w.literals(seed_bytes(48, length))
        while len(w.out) < distance:
            w.match(258, 48)
        for offset in range(33, 64):
            w.align(offset, minimum=0, seed=offset + length)
            w.match(length, distance)
        w.end()
        cases.append(built(f"cross_{label}_33_to_63", w, OK))
    return cases


def end_offset_cases():
    cases = []
    for offset in range(64):
        w = Bits()
        w.header()
        w.align(offset, seed=offset)
        w.end()
        cases.append(built(f"end_at_{offset}", w, OK))
    for offset in (0, 25, 57, 63):
        w = Bits()
        w.header()
        w.literals(b"ab")
        w.match(258, 2)
        w.align(offset, seed=offset)
        w.end()
        cases.append(built(f"end_at_{offset}_after_match", w, OK))
    return cases


def third_group_cases():
    """End-of-block alone in the word after the last literals, while a long
    match holds the copy stage: the last match bytes and every literal fit in
    one cycle, so the end item is in a third group and is taken alone."""
    cases = []
    for offset in range(7):
        w = Bits()
        w.header()
        w.literals(seed_bytes(64, 70 + offset))
        for _ in range(11):
            w.match(258, 64)
        w.match(258 - (4 if offset == 5 else 3), 64)
        entry = 20 + offset
        w.align(36 + entry, minimum=64, seed=offset)
        w.match(257, 3100)
        assert w.at % 64 == entry
        w.literals(bytes([0xA1, 0xA2, 0x41, 0xA3, 0xA4]))
        assert w.at % 64 == offset
        w.end()
        cases.append(built(f"end_third_group_{offset}", w, OK, flags=["alone"]))
    return cases


def group_cases():
    cases = []

    # Six pairs in one word, from entry offsets 0 to 3
    for entry in range(4):
        w = Bits()
        w.header()
        w.literals(seed_bytes(40, entry))
        w.align(entry, seed=entry)
        starts = []
        for k in range(6):
            starts.append(w.at % 64)
            w.match(3 + k, 1 + k % 4)
        assert starts == [entry + 12 * k for k in range(6)]
        w.align(entry, seed=entry + 7)
        for k in range(6):
            w.match(10 - k, 4 - k % 4)
        w.end()
        cases.append(built(f"six_pairs_entry_{entry}", w, OK, flags=["pairs=6"]))

    # Eight literals in one word, then words of 8 literals in a row
    w = Bits()
    w.header()
    w.align(0)
    w.literals(bytes(0x20 + i % 0x60 for i in range(320)))
    w.end()
    cases.append(built("eight_literals_a_word", w, OK))

    return cases


def run_cases():
    cases = []

    # Distance-1 runs of 258 bytes
    w = Bits()
    w.header()
    w.literals(b"r")
    for _ in range(15):
        w.match(258, 1)
    w.match(225, 1)
    w.end()
    assert len(w.out) == 4096
    cases.append(built("runs_258_distance_1", w, OK))

    w = Bits()
    w.header()
    w.literals(b"0123456789")
    for k in range(12):
        w.match(258, 1 + k % 10)
        w.literals(bytes([0x61 + k]))
    w.end()
    cases.append(built("runs_258_short_distances", w, OK))

    # Chained matches, two of 4 bytes a cycle, distances 1 to 24
    for distance in range(1, 25):
        w = Bits()
        w.header()
        w.literals(seed_bytes(distance, 500 + distance))
        for _ in range(64):
            w.match(4, distance)
        w.literals(b"|")
        for k in range(48):
            w.match((3, 5, 4, 6, 3)[k % 5], distance)
        w.end()
        cases.append(built(f"chain_distance_{distance}", w, OK, flags=["chain=24"]))

    # Chains across distances within one stream
    w = Bits()
    w.header()
    w.literals(seed_bytes(24, 777))
    for k in range(400):
        w.match(3 + k % 4, 1 + (k * 7) % 24)
    w.end()
    cases.append(built("chain_mixed_distances", w, OK))
    return cases


def stall_cases():
    cases = []

    # Long matches and then words of literals: the copy stage spends about 32
    # cycles on each 258-byte match while the loop forms one literal group a
    # cycle, so the group credit runs out
    w = Bits()
    w.header()
    w.literals(seed_bytes(16, 31))
    for _ in range(12):
        w.match(258, 16)
    w.literals(bytes(0x41 + i % 26 for i in range(4096 - len(w.out) - 8)))
    w.end()
    cases.append(built("credit_stall", w, OK, length=len(w.out), flags=["stall"]))

    w = Bits()
    w.header()
    w.literals(b"k")
    for block in range(3):
        for _ in range(4):
            w.match(258, 1 + block)
        w.literals(bytes(0x30 + (i * 5 + block) % 80 for i in range(240)))
    w.end()
    cases.append(built("credit_stall_repeated", w, OK, flags=["stall"]))
    return cases


def sequence_cases():
    """Jobs that must follow the job before them at once."""
    cases = []
    rng = random.Random(41)

    source = text(rng, 4096)
    cases.append(Case("long_before_header_failure", 4096, OK, fixed_block(source), source))
    w = Bits()
    w.header(1, 2)
    w.put(0, 13)
    cases.append(built("header_failure_after_long", w, DYNAMIC, length=4096, flags=["back"]))

    w = Bits()
    w.header()
    w.literals(b"ab")
    for _ in range(15):
        w.match(258, 2)
    w.end()
    cases.append(built("ends_258_before_empty", w, OK))
    cases.append(Case("empty_after_258", 100, TRUNCATED, b"", b"", ["back"]))

    w = Bits()
    w.header()
    w.literals(b"xy")
    w.match(258, 1)
    w.end()
    cases.append(built("ends_258_before_one_byte", w, OK))
    cases.append(Case("one_byte_after_258", 1, OK, fixed_block(b"!"), b"!", ["back"]))
    return cases


# ----------------------------------------------------------------------------
# zlib streams and short jobs
# ----------------------------------------------------------------------------

WORDS = ("the of and to in is was that for on as with by at from his it an were are "
         "which this be or has had first one their its new after but who not they have "
         "her she two been other when there all during into school time may years more "
         "most only over city some world would where later up such used many can state "
         "about national out known university united then made").split()


def text(rng, length):
    out = []
    while sum(len(w) + 1 for w in out) < length:
        word = rng.choice(WORDS)
        if rng.random() < 0.08:
            word = word.capitalize() + ","
        out.append(word)
    return (" ".join(out) + ".")[:length].encode()


def fixed_block(data):
    compressor = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    stream = compressor.compress(data) + compressor.flush()
    assert stream[0] & 7 == 3, "zlib did not give one final fixed block"
    decompressor = zlib.decompressobj(-15)
    assert decompressor.decompress(stream) == data and decompressor.eof
    return stream


def zlib_cases(rng, count):
    sources = [
        ("zlib_one_byte", b"Q"),
        ("zlib_text_short", text(rng, 60)),
        ("zlib_long_match_first", b"a" * 600),
        ("zlib_pattern_first", b"abcabcXY" * 200),
        ("zlib_ends_258", b"xyz" + bytes(1 + 258 * 3)),
        ("zlib_after_258", b"0123456789"),
        ("zlib_ends_258_again", bytes(range(40)) + b"k" * 259),
        ("zlib_nine_bit", bytes(range(144, 256)) * 2 + bytes(range(255, 143, -1))),
        ("zlib_text_max", text(rng, 4096)),
        ("zlib_runs_max", bytes(rng.choice(b"ab") for _ in range(64)) * 64),
    ]
    for distance in range(1, 9):
        unit = bytes(rng.randrange(256) for _ in range(distance))
        sources.append((f"zlib_distance_{distance}", unit * (1 + 400 // distance) + b"!" + unit * 7))
    while len(sources) < count:
        kind = rng.randrange(4)
        length = rng.choice([rng.randrange(1, 64), rng.randrange(64, 1024), rng.randrange(1024, 4097)])
        if kind == 0:
            data = text(rng, length)
        elif kind == 1:
            unit = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 12)))
            data = (unit * (length // len(unit) + 1))[:length]
        elif kind == 2:
            data = bytes(rng.choice(b"ACGT") for _ in range(length))
        else:
            data = bytes(rng.randrange(256) if rng.random() < 0.3 else 32 for _ in range(length))
        sources.append((f"zlib_random_{len(sources)}", data))

    cases = []
    for name, data in sources:
        stream = fixed_block(data)
        if len(stream) <= 4096:
            flags = ["back"] if name == "zlib_after_258" else []
            cases.append(Case(name, len(data), OK, stream, data, flags))
    return cases


def short_cases(rng):
    cases = []
    for length in (1, 64, 512):
        for k in range(6):
            data = text(rng, length) if k % 2 == 0 else (seed_bytes(1 + k, length + k) * length)[:length]
            flags = ["back"] if k else []
            cases.append(Case(f"short_{length}_{k}", length, OK, fixed_block(data), data, flags))
    return cases


def shortest_lengths(spec):
    """Table 6.3 of the decoder specification: class and shortest length, once filled."""
    lengths = {}
    text_ = open(spec).read()
    table = text_.split("Table 6.3", 1)[1].split("Random blocks", 1)[0]
    for line in table.splitlines():
        match = re.match(r"\s*(text|repetitive|mix)\s+(\S+)", line)
        if match:
            lengths[match.group(1)] = int(match.group(2)) if match.group(2).isdigit() else None
    if not {"text", "repetitive"} <= set(lengths):
        raise SystemExit(f"decoder_cases: Table 6.3 not found in {spec}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--zlib", type=int, default=60)
    parser.add_argument("--spec", default="doc/spec/decoder.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", action="store_true",
                        help="write six wrong expectations, which the model check must report")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = (zlib_cases(rng, args.zlib) + code_cases() + crossing_cases() + end_offset_cases()
             + third_group_cases() + group_cases() + run_cases() + stall_cases() + sequence_cases() + short_cases(rng))
    names = [c.name for c in cases]
    assert len(names) == len(set(names)), "case names repeat"
    for case in cases:
        assert len(case.stream) <= 4096 and 1 <= case.length <= 4096, case.name

    if args.plant:
        for case in cases:
            if case.name == "too_far":
                case.code = LONG
            elif case.name == "ok_literals_and_match":
                case.flags.append("stall")
            elif case.name == "chain_distance_1":
                case.flags = ["chain=40"]
            elif case.name == "six_pairs_entry_0":
                case.flags = ["pairs=7"]
            elif case.name == "ok_match_ends_at_length":
                case.flags.append("alone")
            elif case.name == "ok_distance_equals_output":
                case.output = case.output[:-1] + b"?"
    lines = [c.line() for c in cases]
    for cls, length in shortest_lengths(args.spec).items():
        if length is None:
            print(f"decoder_cases: Table 6.3 gives no shortest {cls} length yet, no jobs at it")
        else:
            lines.append(f"corpus {cls} {length} 12 back,pace")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"decoder_cases: {len(lines)} lines in {args.out}")


if __name__ == "__main__":
    main()
