#!/usr/bin/env python3
# ============================================================================
# inflate_log.py
# Records of a run log inflated by Python's zlib
# ============================================================================
"""Every zlib record (types 04 and 05) of a talavera-host run log must inflate
with Python's zlib to exactly its job's bytes, with nothing after the
Adler-32; raw stream and stored records (01, 02) are inflated as raw Deflate.
A line that does not parse, a record for a job the log never sent and a
second record for one job fail the check."""

import argparse
import sys
import zlib

RECORD_TYPES = {1: "raw", 2: "raw", 3: "error", 4: "zlib", 5: "zlib"}


def inflate(record, source):
    kind = record[0]
    payload_bytes = int.from_bytes(record[4:6], "little")
    payload = record[32:32 + payload_bytes]
    if len(record) != 32 + (payload_bytes + 7) // 8 * 8 or any(record[32 + payload_bytes:]):
        return f"{len(record)} bytes or non-zero padding for a {payload_bytes}-byte payload"
    inflater = zlib.decompressobj(15 if kind in (4, 5) else -15)
    try:
        output = inflater.decompress(payload) + inflater.flush()
    except zlib.error as error:
        return f"zlib: {error}"
    if not inflater.eof or inflater.unused_data:
        return "stream unfinished" if not inflater.eof else "data after the end of the stream"
    if output != source:
        return f"inflates to {len(output)} bytes that differ from the job's {len(source)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--require-zlib", type=int, default=1,
                        help="fewest zlib records the log must hold (default 1)")
    args = parser.parse_args()

    jobs, seen = {}, set()
    counts = {"raw": 0, "zlib": 0, "error": 0}
    failures = 0
    with open(args.log) as log:
        for number, line in enumerate(log, 1):
            fields = line.split()
            where = f"{args.log}:{number}"
            try:
                if fields[0] == "job":
                    identifier, fmt, length, data = fields[1], fields[2], int(fields[3]), bytes.fromhex(fields[4])
                    if fmt not in ("raw", "zlib") or len(data) != length or len(identifier) != 8:
                        raise ValueError("job line")
                    jobs[int(identifier, 16)] = (fmt, data)
                elif fields[0] == "record":
                    record = bytes.fromhex(fields[2])
                    if len(record) < 32 or record[0] not in RECORD_TYPES:
                        raise ValueError("record line")
                    identifier = int.from_bytes(record[8:12], "little")
                    kind = RECORD_TYPES[record[0]]
                    if identifier not in jobs:
                        print(f"INFLATE FAILED: {where}: record for job {identifier:08x}, never sent")
                        failures += 1
                        continue
                    if identifier in seen:
                        print(f"INFLATE FAILED: {where}: second record for job {identifier:08x}")
                        failures += 1
                        continue
                    seen.add(identifier)
                    fmt, source = jobs[identifier]
                    if kind != "error" and kind != fmt:
                        print(f"INFLATE FAILED: {where}: {kind} record for {fmt} job {identifier:08x}")
                        failures += 1
                        continue
                    counts[kind] += 1
                    if kind != "error":
                        problem = inflate(record, source)
                        if problem:
                            print(f"INFLATE FAILED: {where}: job {identifier:08x} type {record[0]:02x}: {problem}")
                            failures += 1
                elif fields[0] not in ("log", "board", "run", "fault", "reset", "trace", "end"):
                    raise ValueError("keyword")
            except (IndexError, ValueError) as error:
                print(f"INFLATE FAILED: {where}: line does not parse ({error})")
                failures += 1

    if counts["zlib"] < args.require_zlib:
        print(f"INFLATE FAILED: {counts['zlib']} zlib records, at least {args.require_zlib} required")
        failures += 1
    if failures:
        print(f"inflate-log: FAIL, {failures} problems in {args.log}")
        return 1
    print(f"inflate-log: {counts['zlib']} zlib and {counts['raw']} raw records of {args.log} inflate to their jobs "
          f"with Python's zlib, {counts['error']} error records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
