#!/usr/bin/env python3
# ============================================================================
# inflate_records.py
# Core bench records inflated by Python's zlib
# ============================================================================
"""Reads the records that the core bench writes with --records, one a line:

  job-identifier format source record

format is raw or zlib, and source and record are hex. Every record of type
04 (zlib stream) and 05 (zlib stored block) must inflate with zlib.decompress
to exactly its job's source, with nothing after the Adler-32; records of
types 01 and 02 are inflated as raw Deflate. A zlib job must give type 03,
04 or 05 and a raw job type 01, 02 or 03."""

import argparse
import sys
import zlib

ZLIB_TYPES = {3, 4, 5}
RAW_TYPES = {1, 2, 3}


def check(line_number, job_id, fmt, source, record):
    kind = record[0]
    payload_bytes = int.from_bytes(record[4:6], "little")
    length = int.from_bytes(record[6:8], "little")
    payload = record[32:32 + payload_bytes]
    where = f"line {line_number} job {job_id} type {kind:02x}"

    if length != len(source):
        return f"{where}: header length {length}, source {len(source)} bytes"
    if fmt == "zlib" and kind not in ZLIB_TYPES or fmt == "raw" and kind not in RAW_TYPES:
        return f"{where}: type of a {fmt} job"
    if len(record) != 32 + (payload_bytes + 7) // 8 * 8 or any(record[32 + payload_bytes:]):
        return f"{where}: {len(record)} bytes or non-zero padding for a {payload_bytes}-byte payload"
    if kind == 3:
        return None

    inflater = zlib.decompressobj(15 if kind in (4, 5) else -15)
    try:
        output = inflater.decompress(payload) + inflater.flush()
    except zlib.error as error:
        return f"{where}: zlib: {error}"
    if not inflater.eof or inflater.unused_data:
        return f"{where}: stream {'unfinished' if not inflater.eof else 'followed by data'}"
    if output != source:
        at = next((i for i, (a, b) in enumerate(zip(output, source)) if a != b), min(len(output), len(source)))
        return f"{where}: inflates to {len(output)} bytes, differing from the source at byte {at}"
    if kind == 4 and (payload[:2] != b"\x78\x01" or payload_bytes > length):
        return f"{where}: zlib stream of {payload_bytes} bytes starting {payload[:2].hex()}"
    if kind == 5 and (payload_bytes != length + 11 or payload[:3] != b"\x78\x01\x01"):
        return f"{where}: zlib stored payload of {payload_bytes} bytes starting {payload[:3].hex()}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("records", nargs="+")
    parser.add_argument("--require-zlib", action="store_true",
                        help="fail unless zlib stream and zlib stored records were both seen")
    parser.add_argument("--plant", action="store_true",
                        help="flip one payload bit of the first zlib record, which must then fail")
    args = parser.parse_args()

    counts = {}
    failures = []
    planted = False
    for path in args.records:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if len(fields) != 4 or fields[1] not in ("raw", "zlib"):
                    failures.append(f"{path} line {number}: unparsed")
                    continue
                job_id, fmt = fields[0], fields[1]
                source, record = bytes.fromhex(fields[2]), bytearray.fromhex(fields[3])
                if args.plant and not planted and record[0] in (4, 5):
                    record[40 + (len(record) - 40) // 2] ^= 0x08
                    planted = True
                counts[record[0]] = counts.get(record[0], 0) + 1
                failure = check(number, job_id, fmt, source, record)
                if failure:
                    failures.append(f"{path} {failure}")

    total = sum(counts.values())
    summary = ", ".join(f"type {kind:02x}: {count}" for kind, count in sorted(counts.items()))
    if total == 0:
        failures.append("no records read")
    if args.require_zlib and not (counts.get(4) and counts.get(5)):
        failures.append("zlib stream and zlib stored records are both needed")
    for failure in failures[:20]:
        print(f"inflate_records: FAIL {failure}")
    print(f"inflate_records: {total} records ({summary}), {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
