#!/usr/bin/env python3
# ============================================================================
# zlib_cases.py
# Decoder unit streams for zlib framing
# ============================================================================
"""Writes the zlib jobs of the decoder bench in the line format of
decoder_cases.py, each with the flag "zlib". Raw jobs in the file are there to
be granted back to back with zlib jobs. Every expected code is derived here
from the rules of the zlib section of the specification, and every accepted
stream is inflated by Python's zlib module before it is written."""

import argparse
import random
import re
import zlib

from decoder_cases import (Bits, Case, LONG, OK, SHORT, TOO_FAR, TRAILING, TRUNCATED, DYNAMIC,
                           BAD_LENGTH, fixed_block, seed_bytes, text)

ZLIB_CHECK, ZLIB_DICTIONARY, ZLIB_HEADER, ADLER = 0x0C, 0x0D, 0x0E, 0x0F
HEADER = b"\x78\x01"


def header_code(cmf, flg):
    if (cmf * 256 + flg) % 31:
        return ZLIB_CHECK
    if flg & 0x20:
        return ZLIB_DICTIONARY
    if (cmf, flg) != (0x78, 0x01):
        return ZLIB_HEADER
    return OK


def trailer(data):
    return zlib.adler32(data).to_bytes(4, "big")


def framed(body, data):
    stream = HEADER + body + trailer(data)
    assert zlib.decompress(stream) == data
    return stream


def zlib_block(data):
    return framed(fixed_block(data), data)


def one_block(data):
    """The zlib stream of data, or None where zlib splits it into blocks."""
    compressor = zlib.compressobj(9, zlib.DEFLATED, -15, 9, zlib.Z_FIXED)
    body = compressor.compress(data) + compressor.flush()
    return zlib_block(data) if body[0] & 7 == 3 else None


def job(name, data, stream, code=OK, flags=(), length=None, output=None):
    flags = ["zlib"] + list(flags)
    return Case(name, len(data) if length is None else length, code, stream,
                data if output is None else output, flags)


class ZBits(Bits):
    """Bit writer that starts after the 16 header bits, so offsets are those
    of the zlib stream."""

    def __init__(self):
        super().__init__()
        self.put(0x78, 8)
        self.put(0x01, 8)

    def zstream(self, pad=0):
        return self.stream(pad) + trailer(bytes(self.out))


# ----------------------------------------------------------------------------
# Header, each byte wrong
# ----------------------------------------------------------------------------

def header_cases():
    cases = []
    data = b"abcabcabc zlib header"
    body = fixed_block(data)
    good = zlib_block(data)
    cases.append(job("zlib_header_good", data, good))
    wrong = set()
    for bit in range(8):
        wrong.add((0x78 ^ (1 << bit), 0x01))
        wrong.add((0x78, 0x01 ^ (1 << bit)))

    # Valid FCHECK on other window, level and method fields
    for cmf, top in ((0x78, 0x40), (0x78, 0x80), (0x78, 0xC0), (0x68, 0x00), (0x08, 0x00),
                     (0x88, 0x00), (0x7F, 0x00), (0x77, 0x00), (0x78, 0x20), (0x78, 0xA0)):
        flg = top + (31 - (cmf * 256 + top) % 31) % 31
        wrong.add((cmf, flg))
    wrong.add((0x78, 0x21))
    wrong.add((0x00, 0x00))
    for cmf, flg in sorted(wrong):
        code = header_code(cmf, flg)
        assert code != OK
        cases.append(job(f"zlib_header_{cmf:02x}_{flg:02x}", data,
                         bytes([cmf, flg]) + body + trailer(data), code, output=b""))
    for name, cut in (("zlib_empty", 0), ("zlib_cmf_only", 1), ("zlib_header_only", 2)):
        cases.append(job(name, data, good[:cut], TRUNCATED, output=b""))
    return cases


# ----------------------------------------------------------------------------
# Trailer position, length and value
# ----------------------------------------------------------------------------

def trailer_offset_cases(rng):
    """Accepted streams whose trailer starts at every byte offset of a word,
    short and long, so it lies in the last Deflate word, spans into the next
    one, or starts a new word."""
    cases = []
    wanted = {(offset, size): None for offset in range(8) for size in ("short", "long")}
    attempts = 0
    while any(v is None for v in wanted.values()):
        attempts += 1
        assert attempts < 20000, "trailer offsets not all reached"
        size = "short" if attempts % 2 else "long"
        length = rng.randrange(9, 80) if size == "short" else rng.randrange(3800, 4097)
        data = text(rng, length)
        stream = zlib_block(data)
        offset = (len(stream) - 4) % 8
        if len(stream) <= length and wanted[(offset, size)] is None:
            wanted[(offset, size)] = (data, stream)
    for (offset, size), (data, stream) in sorted(wanted.items()):
        cases.append(job(f"zlib_trailer_at_{offset}_{size}", data, stream))
    return cases


def trailer_damage_cases():
    cases = []
    data = b"The trailer of this job is damaged in turn."
    stream = zlib_block(data)
    for k in range(4):
        for flip in (0x01, 0x80):
            bad = bytearray(stream)
            bad[len(stream) - 4 + k] ^= flip
            cases.append(job(f"zlib_adler_byte_{k}_{flip:02x}", data, bytes(bad), ADLER))
    little = stream[:-4] + stream[-4:][::-1]
    cases.append(job("zlib_adler_little_endian", data, little, ADLER))
    cases.append(job("zlib_adler_raw_crc", data, stream[:-4] + zlib.crc32(data).to_bytes(4, "big"), ADLER))
    cases.append(job("zlib_adler_of_empty", data, stream[:-4] + trailer(b""), ADLER))

    # One trailer byte missing, the whole trailer missing, one byte and one word extra
    cases.append(job("zlib_trailer_three_bytes", data, stream[:-1], TRUNCATED))
    cases.append(job("zlib_trailer_missing", data, stream[:-4], TRUNCATED))
    cases.append(job("zlib_trailer_one_extra", data, stream + b"\x00", TRAILING))
    cases.append(job("zlib_trailer_word_extra", data, stream + bytes(8), TRAILING))
    cases.append(job("zlib_trailer_extra_adler", data, stream + stream[-4:], TRAILING))

    # The same at every trailer offset, short by one and long by one
    for offset in range(8):
        w = ZBits()
        w.header()
        w.align((offset * 8 - 7) % 64, seed=offset)
        w.end()
        body = w.zstream()
        assert (len(body) - 4) % 8 == offset
        out = bytes(w.out)
        cases.append(job(f"zlib_short_by_one_at_{offset}", out, body[:-1], TRUNCATED))
        cases.append(job(f"zlib_long_by_one_at_{offset}", out, body + b"\x5a", TRAILING))
        cases.append(job(f"zlib_aligned_at_{offset}", out, body))

    # A padding bit set ahead of a good trailer
    for used in (1, 4, 7):
        w = ZBits()
        w.header()
        w.align((used - 7) % 8)
        w.end()
        assert w.at % 8 == used
        stream = w.stream(pad=0)
        bad = bytearray(stream)
        bad[-1] |= 1 << used
        cases.append(job(f"zlib_padding_{used}_set", bytes(w.out), bytes(bad) + trailer(bytes(w.out)),
                         TRAILING))
    return cases


# ----------------------------------------------------------------------------
# Deflate errors with a bad trailer: the Deflate code is reported
# ----------------------------------------------------------------------------

def deflate_error_cases():
    cases = []

    def add(name, code, build, length=None, edit=None):
        w = ZBits()
        build(w)
        output = w.kept if w.kept is not None else bytes(w.out)
        stream = bytearray(w.stream() + b"\xde\xad\xbe\xef")
        if edit:
            edit(stream)
        cases.append(job(name, output, bytes(stream), code,
                         length=len(output) if length is None else length, output=output))

    add("zlib_dynamic_bad_trailer", DYNAMIC, lambda w: (w.header(1, 2), w.put(0, 13)), length=4)
    add("zlib_length_286_bad_trailer", BAD_LENGTH,
        lambda w: (w.header(), w.literals(b"abc"), w.fail_here(), w.symbol(286), w.code(0, 5), w.end()), length=6)
    add("zlib_too_far_bad_trailer", TOO_FAR,
        lambda w: (w.header(), w.literals(b"abcd"), w.fail_here(), w.match(4, 5), w.end()), length=8)
    add("zlib_long_bad_trailer", LONG,
        lambda w: (w.header(), w.literals(b"ab"), w.fail_here(), w.literals(b"c"), w.end()), length=2)
    add("zlib_short_bad_trailer", SHORT, lambda w: (w.header(), w.literals(b"abc"), w.end()), length=4)
    add("zlib_padding_bad_trailer", TRAILING,
        lambda w: (w.header(), w.literals(b"a"), w.end()),
        edit=lambda s: s.__setitem__(len(s) - 5, s[len(s) - 5] | 0x80))
    add("zlib_truncated_bad_trailer", TRUNCATED,
        lambda w: (w.header(), w.literals(b"abcd"), w.end()), edit=lambda s: s.__delitem__(len(s) - 1))

    # Output differs from the trailer's source: the trailer alone decides
    data = b"same length, other bytes"
    other = b"same length, OTHER bytes"
    cases.append(job("zlib_trailer_of_other_source", data, fixed_block_framed(data, other), ADLER))
    return cases


def fixed_block_framed(data, trailer_source):
    return HEADER + fixed_block(data) + trailer(trailer_source)


# ----------------------------------------------------------------------------
# Lengths that are multiples of 8, end item with the last bytes and alone
# ----------------------------------------------------------------------------

def align_count(at, offset, minimum):
    """Literals that Bits.align adds from bit position at."""
    delta = (offset - at) % 64
    while delta < minimum or delta < 9 * (delta % 8):
        delta += 64
    nine = delta % 8
    return nine + (delta - 9 * nine) // 8


def alone_case(length, offset):
    """A long match holds the copy stage while the last literals form a group
    and the end-of-block code sits alone in the next word, so the end item is
    in a third group. A match in word 0 fills the first copy cycle, so every
    copy cycle after it takes 8 bytes, and at a length that is a multiple of
    8 the last cycle holds 3 match bytes and the 5 literals. The prefix and
    the length of the match ahead of the alignment (13 bits from 227 to 257)
    are searched for the exact job length."""
    entry = 20 + offset
    head = ZBits()
    head.header()
    head.literals(b"ab")
    head.match(10, 2)
    bits_258, bits_last = 8 + 5 + 4, 8 + 5 + 5 + 4
    for last, prefix in ((m, p) for m in range(257, 226, -1) for p in range(64, 400)):
        matches = (length - 262 - last - len(head.out) - prefix - 8) // 258
        for count in (matches - 1, matches):
            at = head.at + 8 * prefix + bits_258 * count + bits_last
            out = len(head.out) + prefix + 258 * count + last + align_count(at, 36 + entry, 64)
            if count < 1 or out + 257 + 5 != length:
                continue
            w = ZBits()
            w.header()
            w.literals(b"ab")
            w.match(10, 2)
            w.literals(bytes(0x41 + (i * 7 + offset) % 26 for i in range(prefix)))
            for _ in range(count):
                w.match(258, 64)
            w.match(last, 64)
            assert w.at == at
            w.align(36 + entry, minimum=64, seed=offset)
            assert len(w.out) == out
            w.match(257, 3100)
            assert w.at % 64 == entry
            w.literals(bytes([0xA1, 0xA2, 0x41, 0xA3, 0xA4]))
            assert w.at % 64 == offset
            w.end()
            data = bytes(w.out)
            stream = w.zstream()
            assert zlib.decompress(stream) == data
            return job(f"zlib_alone_{length}_{offset}", data, stream, flags=["alone"])
    raise AssertionError(f"no third-group stream of {length} bytes")


def multiple_of_eight_cases(rng):
    cases = []
    for length in (8, 16, 4088, 4096):
        sources = [
            ("text", text(rng, length)),
            ("runs", (b"ab" * 3 + b"c") * (length // 7 + 1)),
            ("literals", bytes(0x90 + (i * 7) % 100 for i in range(length))),
        ]
        for label, data in sources:
            data = data[:length]
            stream = one_block(data)
            if stream and len(stream) <= length:
                cases.append(job(f"zlib_{length}_{label}", data, stream))
    for length in (4088, 4096):
        for offset in (0, 3, 6):
            cases.append(alone_case(length, offset))
    return cases


# ----------------------------------------------------------------------------
# Raw and zlib jobs back to back, both orders
# ----------------------------------------------------------------------------

def raw(name, data, flags=()):
    return Case(name, len(data), OK, fixed_block(data), data, list(flags))


def sequence_cases(rng):
    cases = []
    texts = [text(rng, n) for n in (700, 64, 4096, 1, 300, 2000)]
    cases.append(raw("seq_raw_first", texts[0]))
    cases.append(job("seq_zlib_after_raw", texts[0], zlib_block(texts[0]), flags=["back"]))
    cases.append(raw("seq_raw_after_zlib", texts[1], ["back"]))
    cases.append(job("seq_zlib_after_raw_short", texts[1], zlib_block(texts[1]), flags=["back"]))
    cases.append(job("seq_zlib_after_zlib", texts[2], zlib_block(texts[2]), flags=["back"]))
    cases.append(raw("seq_raw_after_zlib_long", texts[2], ["back"]))

    # Failing zlib jobs followed at once by raw and zlib jobs
    bad = bytearray(zlib_block(texts[4]))
    bad[-1] ^= 0x40
    cases.append(job("seq_zlib_adler", texts[4], bytes(bad), ADLER, flags=["back"]))
    cases.append(raw("seq_raw_after_adler", texts[4], ["back"]))
    cases.append(job("seq_zlib_bad_header", texts[5], b"\x78\x9c" + zlib_block(texts[5])[2:], ZLIB_HEADER,
                     flags=["back"], output=b""))
    cases.append(job("seq_zlib_after_bad_header", texts[5], zlib_block(texts[5]), flags=["back"]))
    cases.append(job("seq_zlib_check_failure", texts[3], b"\x78\x02" + zlib_block(texts[3])[2:], ZLIB_CHECK,
                     flags=["back"], output=b""))
    cases.append(raw("seq_raw_after_check_failure", texts[3], ["back"]))

    # The job after a 258-byte match end, in both formats
    ends = b"xyz" + bytes(1 + 258 * 3)
    cases.append(job("seq_zlib_ends_258", ends, zlib_block(ends)))
    cases.append(raw("seq_raw_after_zlib_258", b"0123456789", ["back"]))
    cases.append(raw("seq_raw_ends_258", ends, ["back"]))
    cases.append(job("seq_zlib_after_raw_258", b"Q", zlib_block(b"Q"), flags=["back"]))

    # Random formats and lengths
    for k in range(24):
        length = rng.choice([rng.randrange(1, 64), rng.randrange(64, 1024), rng.randrange(1024, 4097)])
        data = text(rng, length) if k % 3 else bytes(rng.choice(b"ACGT") for _ in range(length))
        flags = ["back"] if k % 2 == 0 else []
        if rng.random() < 0.5:
            stream = zlib_block(data)
            if len(stream) <= 4096:
                cases.append(job(f"seq_random_{k}", data, stream, flags=flags))
        else:
            cases.append(raw(f"seq_random_{k}", data, flags))
    return cases


# ----------------------------------------------------------------------------
# Engine-like zlib streams
# ----------------------------------------------------------------------------

def general_cases(rng, count):
    cases = []
    sources = [
        ("zlib_one_byte", b"Q"),
        ("zlib_long_match_first", b"a" * 600),
        ("zlib_pattern_first", b"abcabcXY" * 200),
        ("zlib_nine_bit", bytes(range(144, 256)) * 2 + bytes(range(255, 143, -1))),
        ("zlib_all_ff", b"\xff" * 4096),
        ("zlib_runs_max", bytes(rng.choice(b"ab") for _ in range(64)) * 64),
    ]
    for distance in range(1, 9):
        unit = bytes(rng.randrange(256) for _ in range(distance))
        sources.append((f"zlib_distance_{distance}", unit * (1 + 400 // distance) + b"!" + unit * 7))
    while len(sources) < count:
        length = rng.choice([rng.randrange(1, 64), rng.randrange(64, 1024), rng.randrange(1024, 4097)])
        sources.append((f"zlib_text_{len(sources)}", text(rng, length)))
    for name, data in sources:
        stream = zlib_block(data)
        if len(stream) <= 4096:
            cases.append(job(name, data, stream))

    # Long matches, then words of literals: the group credit runs out
    w = ZBits()
    w.header()
    w.literals(seed_bytes(16, 31))
    for _ in range(12):
        w.match(258, 16)
    w.literals(bytes(0x41 + i % 26 for i in range(4096 - len(w.out) - 8)))
    w.end()
    cases.append(job("zlib_credit_stall", bytes(w.out), w.zstream(), flags=["stall"]))
    return cases


def shortest_lengths(spec):
    """Table 15.8 of the specification: set and shortest zlib length, once filled."""
    lengths = {}
    body = open(spec).read()
    if "Table 15.8" not in body:
        raise SystemExit(f"zlib_cases: Table 15.8 not found in {spec}")
    table = body.split("Table 15.8", 1)[1].split("\n\n", 2)[1]
    for line in table.splitlines():
        match = re.match(r"\s*(text|repetitive|mix)\s+\S+\s+\S+\s+(\S+)", line)
        if match:
            lengths[match.group(1)] = int(match.group(2)) if match.group(2).isdigit() else None
    if not {"text", "repetitive", "mix"} <= set(lengths):
        raise SystemExit(f"zlib_cases: Table 15.8 of {spec} has no row for every set")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--spec", default="doc/spec/zlib.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", action="store_true",
                        help="write four wrong expectations, which the model check must report")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = (header_cases() + trailer_offset_cases(rng) + trailer_damage_cases() + deflate_error_cases()
             + multiple_of_eight_cases(rng) + sequence_cases(rng) + general_cases(rng, args.count))
    names = [c.name for c in cases]
    assert len(names) == len(set(names)), "case names repeat"
    for case in cases:
        assert len(case.stream) <= 4096 and 1 <= case.length <= 4096, case.name

    if args.plant:
        for case in cases:
            if case.name == "zlib_header_78_21":
                case.code = ZLIB_DICTIONARY
            elif case.name == "zlib_trailer_three_bytes":
                case.code = ADLER
            elif case.name == "zlib_short_bad_trailer":
                case.code = ADLER
            elif case.name == "zlib_alone_4096_0":
                case.flags = ["zlib"]
                case.flags.append("with")
    lines = [c.line() for c in cases]
    for cls, length in shortest_lengths(args.spec).items():
        if length is None:
            print(f"zlib_cases: Table 15.8 gives no shortest {cls} length yet, no jobs at it")
        else:
            lines.append(f"corpus {cls} {length} 12 back,pace,zlib")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"zlib_cases: {len(lines)} lines in {args.out}")


if __name__ == "__main__":
    main()
