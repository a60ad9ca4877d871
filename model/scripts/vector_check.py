#!/usr/bin/env python3
# ============================================================================
# vector_check.py
# Check testbench vector files against zlib
# ============================================================================

import argparse
import struct
import sys
import zlib


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def zlib_stored(source):
    length = len(source)
    stored = bytes([1, length & 0xFF, length >> 8, ~length & 0xFF, (~length >> 8) & 0xFF])
    return b"\x78\x01" + stored + source + struct.pack(">I", zlib.adler32(source))


def take_bytes(words, index, count):
    data = b"".join(struct.pack("<Q", w) for w in words[index:index + (count + 7) // 8])
    return data[:count], index + (count + 7) // 8


class Failures(list):
    def check(self, condition, text):
        if not condition:
            self.append(text)


def check_schedule(schedule, at, job, descriptor_cycles, length, code, failures):
    cycles = schedule[at]
    per_cycle = schedule[at + 1:at + 1 + cycles]
    failures.check(cycles == descriptor_cycles, f"job {job}: schedule has {cycles} cycles, descriptor {descriptor_cycles}")
    failures.check(all(0 <= n <= 8 for n in per_cycle), f"job {job}: more than 8 bytes in a cycle")
    if code == 0:
        failures.check(sum(per_cycle) == length, f"job {job}: schedule moves {sum(per_cycle)} of {length} bytes")
        failures.check(not per_cycle or (per_cycle[0] > 0 and per_cycle[-1] > 0),
                       f"job {job}: schedule starts or ends without output")
    return at + 1 + cycles


def check_jobs(directory, failures):
    jobs = read_words(f"{directory}/jobs.hex")
    streams = read_words(f"{directory}/streams.hex")
    records = read_words(f"{directory}/records.hex")
    schedule = read_words(f"{directory}/schedule.hex")
    count = jobs[0]
    for words in (streams, records, schedule):
        failures.check(words[0] == count, "files disagree on the job count")

    j = s = r = c = 1
    inflated = 0
    for job in range(count):
        job_id, length, zlib_job = jobs[j] & 0xFFFFFFFF, (jobs[j] >> 32) & 0x1FFF, (jobs[j] >> 48) & 1
        source, j = take_bytes(jobs, j + 1, length)

        descriptor = streams[s]
        stream_bytes = descriptor & 0x1FFF
        failures.check((descriptor >> 16) & 0x1FFF == length, f"job {job}: stream length field")
        cycles = (descriptor >> 32) & 0x1FFF
        code = (descriptor >> 48) & 0xFF
        expanded = (descriptor >> 56) & 1
        failures.check((descriptor >> 57) & 1 == zlib_job, f"job {job}: format bits differ")
        crc = streams[s + 1] & 0xFFFFFFFF
        stream, s = take_bytes(streams, s + 2, stream_bytes)
        failures.check(crc == zlib.crc32(source), f"job {job}: CRC-32")

        if expanded:
            failures.check(stream_bytes == length, f"job {job}: expanded stream not cut at n")
            if zlib_job:
                payload = zlib_stored(source)
                failures.check(zlib.decompress(payload) == source, f"job {job}: zlib stored record")
            else:
                payload = bytes([1, length & 0xFF, length >> 8, ~length & 0xFF, (~length >> 8) & 0xFF]) + source
        else:
            failures.check(not zlib_job or stream[-4:] == struct.pack(">I", zlib.adler32(source)),
                           f"job {job}: zlib trailer")
            inflater = zlib.decompressobj(15 if zlib_job else -15)
            try:
                output = inflater.decompress(stream) + inflater.flush()
                failures.check(output == source and inflater.eof and not inflater.unused_data,
                               f"job {job}: stream does not inflate to the source")
            except zlib.error as error:
                failures.append(f"job {job}: zlib error: {error}")
            inflated += 1
            payload = stream

        # Record header and payload
        record_words = records[r]
        record, r = take_bytes(records, r + 1, 8 * record_words)
        w0, w1, w2, w3 = struct.unpack("<4Q", record[:32])
        failures.check(w0 & 0xFF == (2 if expanded else 1) + 3 * zlib_job, f"job {job}: record type")
        failures.check((w0 >> 16) & 0xFF == (2 if expanded else 0), f"job {job}: record flags")
        failures.check((w0 >> 32) & 0xFFFF == len(payload), f"job {job}: record payload bytes")
        failures.check(w0 >> 48 == length, f"job {job}: record job length")
        failures.check(w1 == job_id | crc << 32, f"job {job}: record identifier or CRC-32")
        failures.check((w2 >> 16) & 0x1FFF == (0 if expanded else cycles), f"job {job}: record decode cycles")
        failures.check(w2 & 0xFFFF == 0 and w2 >> 29 == 0 and w3 == 0, f"job {job}: record reserved fields")
        failures.check(record[32:32 + len(payload)] == payload, f"job {job}: record payload")
        failures.check(record_words == (32 + len(payload) + 7) // 8, f"job {job}: record padding")

        if expanded:
            failures.check(schedule[c] == 0 and cycles == 0, f"job {job}: expanded job has decode cycles")
            c += 1
        else:
            c = check_schedule(schedule, c, job, cycles, length, code, failures)

    for name, words, end in (("jobs", jobs, j), ("streams", streams, s), ("records", records, r),
                             ("schedule", schedule, c)):
        failures.check(end == len(words), f"{name}.hex has {len(words) - end} words left over")
    return count, inflated


# zlib's own verdict on a zlib case, against the model's code for the
# header and the trailer
def zlib_verdict(stream, length, code):
    inflater = zlib.decompressobj(15)
    try:
        output = inflater.decompress(stream) + inflater.flush()
        error = ""
    except zlib.error as caught:
        output, error = b"", str(caught)
    header = int.from_bytes(stream[:2], "big") if len(stream) >= 2 else None
    if code == 0x0C and "incorrect header check" not in error:
        return f"code 0C, zlib gives '{error or 'no error'}'"
    if code == 0x0D and not (header % 31 == 0 and stream[1] & 0x20 and "Error 2 " in error):
        return f"code 0D, zlib gives '{error or 'no error'}'"
    if code == 0x0E and not (header % 31 == 0 and not stream[1] & 0x20 and header != 0x7801):
        return "code 0E for a header that zlib's rules or 78 01 accept"
    if code == 0x0F and "incorrect data check" not in error:
        return f"code 0F, zlib gives '{error or 'no error'}'"
    if code == 0x0A and not error and inflater.eof:
        return "code 0A, zlib reaches the end of the stream"
    if code == 0x0B and not (not error and inflater.eof and len(output) == length):
        return f"code 0B, zlib gives '{error}', end {inflater.eof}"
    return ""


def check_cases(directory, failures):
    streams = read_words(f"{directory}/streams.hex")
    schedule = read_words(f"{directory}/schedule.hex")
    count = streams[0]
    failures.check(schedule[0] == count, "files disagree on the case count")
    s = c = 1
    inflated = 0
    codes = set()
    for case in range(count):
        descriptor = streams[s]
        stream_bytes = descriptor & 0x1FFF
        length = (descriptor >> 16) & 0x1FFF
        cycles = (descriptor >> 32) & 0x1FFF
        code = (descriptor >> 48) & 0xFF
        zlib_case = (descriptor >> 57) & 1
        stream, s = take_bytes(streams, s + 2, stream_bytes)
        codes.add(code)
        if code == 0:
            inflater = zlib.decompressobj(15 if zlib_case else -15)
            output = inflater.decompress(stream) + inflater.flush()
            failures.check(len(output) == length and inflater.eof, f"case {case}: accepted case does not inflate")
            inflated += 1
        if zlib_case:
            failures.check(not zlib_verdict(stream, length, code), f"case {case}: {zlib_verdict(stream, length, code)}")
        c = check_schedule(schedule, c, case, cycles, length, code, failures)
    failures.check(codes == set(range(0x10)), f"codes covered: {sorted(codes)}")
    return count, inflated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--cases", action="store_true")
    parser.add_argument("--expect-failures", action="store_true")
    args = parser.parse_args()

    failures = Failures()
    try:
        count, inflated = (check_cases if args.cases else check_jobs)(args.directory, failures)
    except (OSError, ValueError, IndexError, struct.error) as error:
        failures.append(f"cannot read vectors: {error}")
        count = inflated = 0

    for failure in failures[:10]:
        print("FAIL " + failure)
    print(f"vector_check {args.directory}: {count} jobs, {inflated} inflated, {len(failures)} failures")
    if args.expect_failures:
        return 0 if failures else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
