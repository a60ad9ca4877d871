# ============================================================================
# engine_ref.py
# Engine algorithm reference and job generators
# ============================================================================

import random
import zlib

MATCH_MAX = 258
HASH_ENTRIES = 2048


def hash3(b, p):
    x = b[p] | (b[p + 1] << 8) | (b[p + 2] << 16)
    return (x ^ (x >> 11) ^ (x >> 22)) & 0x7FF


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.count
        self.count += bits

    def put_code(self, code, bits):
        reversed_code = 0
        for i in range(bits):
            if code & (1 << (bits - 1 - i)):
                reversed_code |= 1 << i
        self.put(reversed_code, bits)

    def data(self):
        size = (self.count + 7) // 8
        return self.value.to_bytes(size, "little") if size else b""


LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [i // 2 for i in range(2, 28)]


def put_symbol(writer, symbol):
    if symbol < 144:
        writer.put_code(0x30 + symbol, 8)
    elif symbol < 256:
        writer.put_code(0x190 + symbol - 144, 9)
    elif symbol < 280:
        writer.put_code(symbol - 256, 7)
    else:
        writer.put_code(0xC0 + symbol - 280, 8)


def put_match(writer, length, distance):
    code = max(i for i in range(29) if LENGTH_BASE[i] <= length)
    if length == 258:
        code = 28
    put_symbol(writer, 257 + code)
    writer.put(length - LENGTH_BASE[code], LENGTH_EXTRA[code])
    dcode = max(i for i in range(30) if DISTANCE_BASE[i] <= distance)
    writer.put_code(dcode, 5)
    writer.put(distance - DISTANCE_BASE[dcode], DISTANCE_EXTRA[dcode])


class Engine:
    """One engine with its head table, which keeps its contents across jobs."""

    def __init__(self, fill_seed=1):
        rng = random.Random(fill_seed)
        self.head = [rng.randrange(4096) for _ in range(HASH_ENTRIES)]
        self.stale_below = 0

    def compress(self, b, min_match):
        n = len(b)
        writer = BitWriter()
        writer.put(1, 1)
        writer.put(1, 2)
        symbols = []
        written = set()
        p = 0
        last_start = 0
        while p < n:
            last_start = writer.count if p else 0
            length = 0
            candidate = 0
            if p + 3 <= n:
                h = hash3(b, p)
                candidate = self.head[h]
                self.head[h] = p
                if candidate < p and h not in written:
                    self.stale_below += 1
                written.add(h)
                if candidate < p:
                    limit = min(MATCH_MAX, n - p)
                    while length < limit and b[candidate + length] == b[p + length]:
                        length += 1
            if length >= min_match:
                put_match(writer, length, p - candidate)
                symbols.append((length, p - candidate))
                for q in range(p + 1, p + length):
                    if q + 3 <= n:
                        self.head[hash3(b, q)] = q
                        written.add(hash3(b, q))
                p += length
            else:
                put_symbol(writer, b[p])
                symbols.append(b[p])
                p += 1
        put_symbol(writer, 256)
        stream = writer.data()
        return {
            "stream": stream,
            "expanded": len(stream) > n,
            "crc": zlib.crc32(bytes(b)) & 0xFFFFFFFF,
            "symbols": symbols,
            "last_start": last_start,
            "bits": writer.count,
        }


def end_words(expect, zlib_job):
    """Stream words the packer pushes with a job's last item. The first item
    carries the headers, so a last item that is also the first starts at bit 0."""
    if expect["expanded"]:
        return 0
    framing = 16 if zlib_job else 0
    start = expect["last_start"] + framing if expect["last_start"] else 0
    held = start % 64 + expect["bits"] + framing - start
    if zlib_job:
        return 1 + (held > 32) + (held > 96)
    return (held > 0) + (held > 64)


def inflate(stream):
    decoder = zlib.decompressobj(wbits=-15)
    data = decoder.decompress(stream) + decoder.flush()
    return data, decoder.eof, decoder.unused_data


# ----------------------------------------------------------------------------
# Job generators
# ----------------------------------------------------------------------------

WORDS = ("the of and to in is that for it as with was on be by this are at from or "
         "have an they which one you had were her all she there would their we him "
         "been has when who will more no if out so said what up its about into than "
         "them can only other new some could time these two may then do first any my "
         "now such like our over man me even most made after also did many before "
         "must through back years where much your way well down should because each "
         "just those people how too little state good very make world still own see "
         "engine block stream match window decoder staging tracker").split()


def text_like(rng, length):
    out = bytearray()
    while len(out) < length:
        word = rng.choice(WORDS)
        if rng.random() < 0.1:
            word = word.capitalize()
        out += word.encode()
        out += b". " if rng.random() < 0.08 else b" "
        if rng.random() < 0.02:
            out += b"\n"
    return bytes(out[:length])


def repetitive(rng, length):
    pattern = bytes(rng.randrange(256) for _ in range(rng.randrange(2, 40)))
    out = bytearray()
    while len(out) < length:
        out += pattern
        if rng.random() < 0.05:
            out += bytes([rng.randrange(256)])
    return bytes(out[:length])


def random_bytes(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def run_of(byte, length):
    return bytes([byte]) * length


def long_match(rng):
    # 300 random bytes, then the same 300 again: one match of 258 at
    # distance 300 and a shorter one behind it
    head = random_bytes(rng, 300)
    return head + head + random_bytes(rng, 40)
