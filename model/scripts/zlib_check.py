#!/usr/bin/env python3
# ============================================================================
# zlib_check.py
# Check the model's zlib streams and records with zlib
# ============================================================================

import argparse
import struct
import subprocess
import sys
import zlib


def inflate(data, wbits):
    # Returns output, end reached, unused bytes, zlib error text
    inflater = zlib.decompressobj(wbits)
    try:
        output = inflater.decompress(data) + inflater.flush()
    except zlib.error as error:
        return None, False, b"", str(error)
    return output, inflater.eof, inflater.unused_data, ""


def whole(data, wbits, source):
    output, ended, unused, error = inflate(data, wbits)
    if error:
        return f"zlib error: {error}"
    if not ended:
        return "no end of stream"
    if unused:
        return f"{len(unused)} bytes after the end"
    if output != source:
        return f"inflates to {len(output)} bytes other than the source"
    return ""


def check_job(fields, failures, seen):
    label, length, expanded, crc, adler = fields[0], int(fields[1]), fields[2] == "1", fields[3], fields[4]
    source, raw, stream, record = (bytes.fromhex(f) if f != "-" else b"" for f in fields[5:9])

    def check(condition, text):
        if not condition:
            failures.append(f"{label}: {text}")

    trailer = struct.pack(">I", zlib.adler32(source))
    check(len(source) == length, "source length")
    check(int(crc, 16) == zlib.crc32(source), "CRC-32")
    check(int(adler, 16) == zlib.adler32(source), "engine slice Adler-32")

    # Whole zlib stream: 78 01, the raw job's Deflate stream, the trailer
    check(stream[:2] == b"\x78\x01", "zlib header")
    check(stream[2:-4] == raw, "Deflate stream differs from the raw job's")
    check(stream[-4:] == trailer, "zlib trailer")
    problem = whole(stream, 15, source)
    check(not problem, "zlib stream " + problem)
    problem = whole(raw, -15, source)
    check(not problem, "raw stream " + problem)
    check(expanded == (len(stream) > length), f"expanded {expanded} for a {len(stream)}-byte stream of {length}")

    # Record header and payload
    if len(record) < 32:
        failures.append(f"{label}: record of {len(record)} bytes")
        return
    w0, w1, w2, w3 = struct.unpack("<4Q", record[:32])
    kind = w0 & 0xFF
    payload_bytes = (w0 >> 32) & 0xFFFF
    payload = record[32:32 + payload_bytes]
    check(kind == (5 if expanded else 4), f"record type {kind:02x}")
    check((w0 >> 8) & 0xFF == 0, "record code")
    check((w0 >> 16) & 0xFF == (2 if expanded else 0), "record flags")
    check(w0 >> 48 == length, "record job length")
    check(w1 >> 32 == zlib.crc32(source), "record CRC-32")
    check((w2 >> 16) & 0x1FFF != 0 if kind == 4 else w2 == 0, "record decode cycles")
    check(w2 & 0xFFFF == 0 and w2 >> 29 == 0 and w3 == 0, "record reserved fields")
    check(len(record) == (32 + payload_bytes + 7) // 8 * 8, "record padding")
    check(record[32 + payload_bytes:] == bytes(len(record) - 32 - payload_bytes), "record padding bytes")
    if kind == 4:
        check(payload == stream, "zlib stream record payload")
    else:
        stored = bytes([0x78, 0x01, 1, length & 0xFF, length >> 8, ~length & 0xFF, (~length >> 8) & 0xFF])
        check(payload_bytes == length + 11, "zlib stored record length")
        check(payload == stored + source + trailer, "zlib stored record payload")
    check(payload[-4:] == trailer, "record trailer")
    problem = whole(payload, 15, source)
    check(not problem, "record payload " + problem)
    seen.setdefault(kind, set()).add((payload_bytes - 4) % 8)
    if label.startswith("boundary/"):
        seen.setdefault("boundary", set()).add(len(stream) - length)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--corpus", required=True)
    parser.add_argument("--jobs", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true",
                        help="change the trailer of the first zlib stream record, which must be reported alone")
    args = parser.parse_args()

    runs = [["--corpus", args.corpus], ["--set", "jobs", "--count", str(args.jobs), "--seed", str(args.seed)],
            ["--set", "one-byte"], ["--set", "boundary", "--count", "4", "--seed", str(args.seed)]]
    failures = []
    seen = {}
    count = 0
    planted = ""
    for run in runs:
        listing = subprocess.run([args.tool, "zlib"] + run, check=True, capture_output=True, text=True).stdout
        for line in listing.splitlines():
            fields = line.split(" ")
            if len(fields) != 9:
                failures.append(f"unparsed line: {line[:60]}")
                continue
            if args.plant and not planted and fields[2] == "0":
                record = bytearray.fromhex(fields[8])
                end = 32 + struct.unpack_from("<H", record, 4)[0]
                record[end - 1] ^= 0x01
                fields[8] = record.hex()
                planted = fields[0]
            check_job(fields, failures, seen)
            count += 1

    # Coverage: the trailer at every byte offset of a word in both record
    # types, and both sides of the expanded boundary
    for kind, name in ((4, "stream"), (5, "stored")):
        offsets = seen.get(kind, set())
        if offsets != set(range(8)):
            failures.append(f"zlib {name} records put the trailer at offsets {sorted(offsets)} only")
    if seen.get("boundary") != {0, 1}:
        failures.append(f"boundary jobs cover {sorted(seen.get('boundary', []))} bytes over n only")

    print(f"zlib_check: {count} jobs, {len(seen.get(4, []))} and {len(seen.get(5, []))} trailer "
          f"offsets in stream and stored records")
    for failure in failures[:10]:
        print("FAIL " + failure)
    if count == 0:
        print("FAIL no job was listed")
        return 1
    if args.plant:
        caught = bool(planted) and bool(failures) and all(f.startswith(planted + ": ") for f in failures)
        print(f"zlib_check: planted trailer of {planted} {'caught alone' if caught else 'NOT caught alone'}")
        return 0 if caught else 1
    print(f"zlib_check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
