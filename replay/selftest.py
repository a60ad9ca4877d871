#!/usr/bin/env python3
# ============================================================================
# selftest.py
# Planted cases of the replay on a generated window
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

RECORD = 16
EVENTS = {"GRANT": 0x01, "COMPLETION": 0x02, "RETRY": 0x03, "RECORDS_DROPPED": 0x0F,
          "WINDOW_START": 0x10, "JOB": 0x11, "REGISTER": 0x12, "RESULT_PORT": 0x13,
          "CORE_RESET": 0x14}


class PlantError(Exception):
    pass


def records_of(trace):
    return [bytearray(trace[i:i + RECORD]) for i in range(0, len(trace), RECORD)]


def cycle_of(record):
    return int.from_bytes(record[0:6], "little")


def word(record, offset):
    return int.from_bytes(record[offset:offset + 4], "little")


def completes(records, index):
    job, start = word(records[index], 8), cycle_of(records[index])
    later = sorted((cycle_of(r), r[6]) for r in records
                   if r[6] in (EVENTS["JOB"], EVENTS["COMPLETION"]) and word(r, 8) == job and
                   cycle_of(r) > start)
    return bool(later) and later[0][1] == EVENTS["COMPLETION"]


def middle(indices, what):
    if not indices:
        raise PlantError("the window has no " + what)
    return indices[len(indices) // 2]


def plant(kind, args, trace, log_lines):
    """Returns the planted trace, log lines and the values for the pattern."""
    records = records_of(trace)
    values = {}

    if kind == "none":
        pass

    elif kind == "remove":
        event = EVENTS[args[0]]
        picks = [i for i, r in enumerate(records) if r[6] == event and i > 0]
        # Only records whose loss reaches a compared output: a span with a
        # record end, and the last rise of a job that then completes
        if args[0] == "RESULT_PORT":
            picks = [i for i in picks if word(records[i], 12) != 0]
        if args[0] == "JOB":
            picks = [i for i in picks if completes(records, i)]
        index = middle(picks, args[0] + " record")
        values["index"] = index
        values["cycle"] = cycle_of(records[index])
        del records[index]

    elif kind == "remove-write":
        address, data = int(args[0], 0), int(args[1], 0)
        picks = [i for i, r in enumerate(records)
                 if r[6] == EVENTS["REGISTER"] and r[7] & 1 and
                 r[8] == address and word(r, 12) == data]
        index = middle(picks, "write of %x to %02x" % (data, address))
        values["cycle"] = cycle_of(records[index])
        del records[index]

    elif kind == "flip-ready":
        picks = []
        for i, r in enumerate(records):
            if r[6] != EVENTS["RESULT_PORT"]:
                continue
            ready, ends = word(r, 8), word(r, 12)
            for bit in range(32):
                if ends >> bit & 1 and ready >> bit & 1:
                    picks.append((i, bit))
                    break
        index, bit = middle(picks, "record end in a result port span")
        ready = word(records[index], 8) & ~(1 << bit)
        records[index][8:12] = ready.to_bytes(4, "little")
        values["cycle"] = cycle_of(records[index]) + bit

    elif kind == "log-byte":
        offset = int(args[0])
        lines = [n for n, text in enumerate(log_lines) if text.startswith("record ")]
        n = middle(lines, "record in the log")
        keyword, stream_offset, data = log_lines[n].split(" ")
        data = bytearray.fromhex(data)
        if offset >= len(data):
            raise PlantError("the middle record has no byte %d" % offset)
        values["index"] = lines.index(n)
        values["line"] = n + 1
        values["job"] = "%08x" % int.from_bytes(data[8:12], "little")
        values["replay"] = "%02x" % data[offset]
        data[offset] ^= 0x5A
        values["board"] = "%02x" % data[offset]
        log_lines[n] = " ".join([keyword, stream_offset, data.hex()])

    elif kind == "trace-build-id":
        start = records[0]
        low = int(args[0], 0) if args else word(start, 12) ^ 0x00010000
        start[12:16] = low.to_bytes(4, "little")
        values["board"] = "%08x" % low

    elif kind == "log-build-id":
        n = next(n for n, text in enumerate(log_lines) if text.startswith("board "))
        fields = log_lines[n].split(" ")
        fields[3] = args[0] if args else "%016x" % (int(fields[3], 16) ^ 0x1)
        log_lines[n] = " ".join(fields)
        values["board"] = fields[3]

    elif kind == "truncate":
        cut = len(trace) if args[0] == "all" else int(args[0])
        return bytes(trace[:len(trace) - cut]), log_lines, values

    elif kind == "event-byte":
        index = len(records) // 2
        records[index][6] = int(args[0], 0)
        values["index"] = index

    elif kind == "drop-start":
        del records[0]

    elif kind == "log-line":
        n = next(n for n, text in enumerate(log_lines) if text.startswith("run "))
        log_lines.insert(n + 1, " ".join(args))

    elif kind == "log-drop-job":
        picks = [i for i, r in enumerate(records) if r[6] == EVENTS["JOB"]]
        index = middle(picks, "JOB record")
        job = "%08x" % word(records[index], 8)
        # The first JOB record of that job is the one the replay reports
        index = next(i for i in picks if "%08x" % word(records[i], 8) == job)
        values.update(index=index, cycle=cycle_of(records[index]), job=job)
        log_lines = [text for text in log_lines if not text.startswith("job " + job + " ")]

    elif kind == "xor":
        event, offset, mask = EVENTS[args[0]], int(args[1]), int(args[2], 0)
        picks = [i for i, r in enumerate(records) if r[6] == event]
        index = middle(picks, args[0] + " record")
        values.update(index=index, cycle=cycle_of(records[index]), job="%08x" % word(records[index], 8))
        records[index][offset] ^= mask

    elif kind == "duplicate":
        event = EVENTS[args[0]]
        index = middle([i for i, r in enumerate(records) if r[6] == event], args[0] + " record")
        values.update(index=index + 1, cycle=cycle_of(records[index]))
        records.insert(index + 1, bytearray(records[index]))

    elif kind == "shift":
        event, delta = EVENTS[args[0]], int(args[1])
        index = middle([i for i, r in enumerate(records) if r[6] == event], args[0] + " record")
        values["cycle"] = cycle_of(records[index]) + delta
        records[index][0:6] = values["cycle"].to_bytes(6, "little")

    elif kind == "overlap-span":
        spans = [i for i, r in enumerate(records) if r[6] == EVENTS["RESULT_PORT"]]
        position = len(spans) // 2
        if position < 1:
            raise PlantError("the window has fewer than two spans")
        values["cycle"] = cycle_of(records[spans[position - 1]]) + 8
        records[spans[position]][0:6] = values["cycle"].to_bytes(6, "little")

    elif kind == "job-early":
        # A job that rises while the job before it, of 256 bytes or more,
        # still holds the port
        jobs = [i for i, r in enumerate(records) if r[6] == EVENTS["JOB"]]
        picks = [b for a, b in zip(jobs, jobs[1:])
                 if int.from_bytes(records[a][12:14], "little") & 0x1FFF >= 256]
        index = middle(picks, "JOB record after a long job")
        before = jobs[jobs.index(index) - 1]
        values.update(cycle=cycle_of(records[before]) + 2, job="%08x" % word(records[index], 8))
        records[index][0:6] = values["cycle"].to_bytes(6, "little")

    elif kind == "drop-at":
        index = len(records) // 2
        values["cycle"] = cycle_of(records[index])
        dropped = bytearray(RECORD)
        dropped[0:6] = values["cycle"].to_bytes(6, "little")
        dropped[6] = EVENTS["RECORDS_DROPPED"]
        dropped[14] = 1
        records.append(dropped)

    elif kind == "log-drop-before-reset":
        # Records leave in the order of their completions, so the records
        # sent before the first core reset are those of the completions
        # before it, and the log holds a prefix of them
        resets = [cycle_of(r) for r in records if r[6] == EVENTS["CORE_RESET"] and r[7] & 1]
        if not resets:
            raise PlantError("the window has no core reset")
        ends = sorted(cycle_of(r) + bit for r in records if r[6] == EVENTS["RESULT_PORT"]
                      for bit in range(32) if word(r, 12) >> bit & 1)
        ends = [end for end in ends if end < resets[0]]
        completed = [word(r, 8) for r in sorted(records, key=cycle_of)
                     if r[6] == EVENTS["COMPLETION"] and cycle_of(r) < resets[0]]
        lines = [n for n, text in enumerate(log_lines) if text.startswith("record ")]
        present = 0
        while (present < len(lines) and present < len(completed) and
               int.from_bytes(bytes.fromhex(log_lines[lines[present]].split(" ")[2][16:24]), "little")
               == completed[present]):
            present += 1
        position = present - int(args[0])
        if position < 0:
            raise PlantError("too few records before the core reset")
        values.update(cycle=ends[position], index=position)
        # The ring never held the record, so the offsets after it close up
        length = len(log_lines[lines[position]].split(" ")[2]) // 2
        for n in lines[position + 1:]:
            keyword, offset, data = log_lines[n].split(" ")
            log_lines[n] = " ".join([keyword, "%08x" % (int(offset, 16) - length), data])
        del log_lines[lines[position]]

    elif kind == "log-version":
        log_lines[0] = "log " + args[0]

    elif kind in ("log-job-twice", "log-job-short"):
        lines = [n for n, text in enumerate(log_lines) if text.startswith("job ")]
        n = middle(lines, "job in the log")
        values.update(line=n + 2 if kind == "log-job-twice" else n + 1, job=log_lines[n].split(" ")[1])
        if kind == "log-job-twice":
            log_lines.insert(n + 1, log_lines[n])
        else:
            keyword, job, form, length, data = log_lines[n].split(" ")
            values["length"] = length
            log_lines[n] = " ".join([keyword, job, form, length, data[:-2]])

    elif kind == "log-run":
        n = next(n for n, text in enumerate(log_lines) if text.startswith("run "))
        log_lines[n] = "run " + args[0]

    elif kind in ("log-cut-record", "log-offset"):
        lines = [n for n, text in enumerate(log_lines) if text.startswith("record ")]
        n = middle(lines, "record in the log")
        keyword, stream_offset, data = log_lines[n].split(" ")
        values["line"] = n + 1
        if kind == "log-cut-record":
            values["bytes"] = len(data) // 2 - 8
            values["length"] = len(data) // 2
            data = data[:-16]
        else:
            values["offset"] = stream_offset = "%08x" % (int(stream_offset, 16) + 8)
        log_lines[n] = " ".join([keyword, stream_offset, data])

    elif kind == "log-extra-record":
        lines = [n for n, text in enumerate(log_lines) if text.startswith("record ")]
        keyword, stream_offset, data = log_lines[lines[-1]].split(" ")
        copy = " ".join([keyword, "%08x" % (int(stream_offset, 16) + len(data) // 2), data])
        log_lines.insert(lines[-1] + 1, copy)
        values.update(count=len(lines) + 1, matched=len(lines))

    elif kind == "log-drop-last-record":
        lines = [n for n, text in enumerate(log_lines) if text.startswith("record ")]
        data = bytearray.fromhex(log_lines[lines[-1]].split(" ")[2])
        values.update(index=len(lines) - 1, job="%08x" % int.from_bytes(data[8:12], "little"))
        del log_lines[lines[-1]]

    else:
        raise PlantError("unknown plant " + kind)

    return b"".join(records), log_lines, values


def read_cases(path):
    cases = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 5:
                raise SystemExit("%s:%d: five fields separated by |" % (path, number))
            name, plant_text, options, status, verdict = fields
            cases.append({"name": name, "plant": plant_text.split(), "options": options.split(),
                          "status": int(status), "verdict": verdict})
    if not cases:
        raise SystemExit("%s holds no case" % path)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replay", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    with open(args.trace, "rb") as f:
        trace = f.read()
    with open(args.log) as f:
        log_lines = f.read().splitlines()
    os.makedirs(args.work, exist_ok=True)

    wrong = 0
    cases = read_cases(args.cases)
    for case in cases:
        name = case["name"]
        try:
            planted_trace, planted_log, values = plant(case["plant"][0], case["plant"][1:], trace,
                                                       list(log_lines))
        except PlantError as error:
            print("plant %s: FAIL, %s" % (name, error))
            wrong += 1
            continue
        trace_path = os.path.join(args.work, name + ".trace")
        log_path = os.path.join(args.work, name + ".log")
        with open(trace_path, "wb") as f:
            f.write(planted_trace)
        with open(log_path, "w") as f:
            f.write("\n".join(planted_log) + "\n")

        # The positional form is the one talavera-host replay uses
        if case["options"] == ["positional"]:
            command = [args.replay, log_path, trace_path]
        else:
            command = [args.replay, "--trace", trace_path, "--log", log_path] + case["options"]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print("plant %s: FAIL, no verdict within %d s" % (name, args.timeout))
            wrong += 1
            continue
        with open(os.path.join(args.work, name + ".out"), "w") as f:
            f.write(run.stdout + run.stderr)
        verdicts = [line for line in run.stdout.splitlines() if line.startswith("REPLAY ")]
        pattern = case["verdict"]
        for key, value in values.items():
            pattern = pattern.replace("{" + key + "}", re.escape(str(value)))
        if len(verdicts) != 1:
            print("plant %s: FAIL, %d verdict lines, exit status %d" % (name, len(verdicts), run.returncode))
            for line in (run.stdout + run.stderr).splitlines()[-5:]:
                print("  " + line)
            wrong += 1
        elif run.returncode != case["status"] or not re.search(pattern, verdicts[0]):
            print("plant %s: FAIL, %s (exit status %d, expected %d and /%s/)"
                  % (name, verdicts[0], run.returncode, case["status"], pattern))
            wrong += 1
        else:
            print("plant %s: %s" % (name, verdicts[0]))

    print("selftest: %d passed, %d failed" % (len(cases) - wrong, wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
