#!/usr/bin/env python3
# ============================================================================
# check_smoke.py
# Checks records of the whole-core smoke run
# ============================================================================
import struct
import sys
import zlib

jobs, formats, records, errors = {}, {}, [], []
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "job":
        identifier, length = int(fields[1]), int(fields[2])
        formats[identifier] = len(fields) > 3 and fields[3] == "1"
        continue
    if len(fields[0]) != 16:
        jobs[identifier] = bytes.fromhex(fields[0]) if length else b""
        continue
    words = [int(word, 16) for word in fields[:-1]]
    records.append((b"".join(struct.pack("<Q", word) for word in words), fields[-1]))

# Expected outcomes: job=flags, job=flags:code of the first failed attempt, or
# job=flags:code:error code of the job's error record
expected_flags, expected_code, expected_error = {}, {}, {}
for item in sys.argv[2:]:
    name, value = item.split("=")
    flags, _, codes = value.partition(":")
    code, _, error_code = codes.partition(":")
    expected_flags[int(name)] = int(flags)
    if code:
        expected_code[int(name)] = int(code, 16)
    if error_code:
        expected_error[int(name)] = int(error_code, 16)
seen = set()
for data, end in records:
    word0, word1, word2 = struct.unpack("<QQQ", data[:24])
    kind, code, flags = word0 & 0xFF, (word0 >> 8) & 0xFF, (word0 >> 16) & 0xFF
    payload_bytes, length = (word0 >> 32) & 0xFFFF, word0 >> 48
    identifier, crc = word1 & 0xFFFFFFFF, word1 >> 32
    source = jobs.get(identifier)
    name = f"job {identifier}"
    if source is None:
        errors.append(f"{name}: record for a job never sent")
        continue
    if end == "abort":
        errors.append(f"{name}: aborted record")
        continue
    payload = data[32:32 + payload_bytes]
    if length != len(source) or crc != zlib.crc32(source):
        errors.append(f"{name}: length {length} or CRC-32 {crc:08x} wrong")
    if len(data) != 32 + (payload_bytes + 7) // 8 * 8 or any(data[32 + payload_bytes:]):
        errors.append(f"{name}: padding or record size wrong")
    n = len(source)
    stored = bytes([1, n & 0xFF, n >> 8, ~n & 0xFF, (~n >> 8) & 0xFF]) + source
    trailer = zlib.adler32(source).to_bytes(4, "big")
    if kind in (1, 2, 4, 5) and (kind >= 4) != formats[identifier]:
        errors.append(f"{name}: record type {kind:02x} for a {'zlib' if formats[identifier] else 'raw'} job")
    if kind == 1:
        try:
            if zlib.decompress(payload, -15) != source:
                errors.append(f"{name}: stream does not inflate to the source")
        except zlib.error as error:
            errors.append(f"{name}: stream does not inflate ({error})")
    elif kind == 2:
        if payload != stored:
            errors.append(f"{name}: stored block differs")
    elif kind in (4, 5):
        try:
            if zlib.decompress(payload) != source:
                errors.append(f"{name}: zlib record does not inflate to the source")
        except zlib.error as error:
            errors.append(f"{name}: zlib record does not inflate ({error})")
        if payload[:2] != b"\x78\x01" or payload[-4:] != trailer:
            errors.append(f"{name}: zlib header or Adler-32 trailer wrong")
        if kind == 5 and payload != b"\x78\x01" + stored + trailer:
            errors.append(f"{name}: zlib stored block differs")
    elif expected_error.get(identifier) != code:
        errors.append(f"{name}: error record, code {code:02x}")
    if identifier in expected_error and kind != 3:
        errors.append(f"{name}: record type {kind:02x}, expected an error record of code "
                      f"{expected_error[identifier]:02x}")
    if identifier in expected_flags and flags != expected_flags[identifier]:
        errors.append(f"{name}: flags {flags}, expected {expected_flags[identifier]}")
    if identifier in expected_code and word2 & 0xFF != expected_code[identifier]:
        errors.append(f"{name}: first code {word2 & 0xFF:02x}, expected {expected_code[identifier]:02x}")
    if identifier in seen:
        errors.append(f"{name}: second record")
    seen.add(identifier)

missing = set(jobs) - seen
if missing:
    errors.append(f"no record for jobs {sorted(missing)}")
for error in errors:
    print("ERROR", error)
print(f"check_smoke: {len(records)} records, {len(jobs)} jobs, {len(errors)} errors")
sys.exit(1 if errors else 0)
